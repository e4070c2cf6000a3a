Run 022: final netlists and DEFs of release 1.2
===============================================

Every later release must build the four configurations of release 1.2 (``celle_alf``, ``celle_alf_1250``, ``celle_alf_eco1`` and ``celle_alf_1250_eco1``) into the same final netlist and DEF. No earlier run recorded their hashes, so they were taken here with ``sha256sum`` from the build of run 021, which was made from a fresh clone of 94ebc5b with an empty build folder. The development build at 1f22833 gives the same eight hashes.

``runs/release_1.2.sha256`` holds them, with each path as the build writes it. After a rebuild of the four configurations (``make gds``, ``make gds GRADE=1250``, ``make eco ECO=1`` and ``make eco ECO=1 GRADE=1250``), compare them with::

    sha256sum -c runs/release_1.2.sha256

=========================== ======================================== ==================================================================
Configuration               File                                     SHA-256
=========================== ======================================== ==================================================================
``celle_alf``               ``build/final/celle_alf.v``              b46e8ad362e1ed1a3afb97bc7bdcb0627c3be16704fccef73a99f553508d176f
``celle_alf``               ``build/final/celle_alf.def``            6d74b06397885393b13dc5d99612d39d0ee04e59e42c9089d249e91b61bf4a38
``celle_alf_1250``          ``build/1250/final/celle_alf.v``         ded234dd9a809f16740bf66322354b9c9ba6117606a98f055bb08a03cbc297ca
``celle_alf_1250``          ``build/1250/final/celle_alf.def``       a086e8c4f476da78717239cc5a33443e9b824e2f2d86ad04360d527a93eff743
``celle_alf_eco1``          ``build/eco1/final/celle_alf.v``         f2564ecf25d3d3c2c41d935437891801d0aefe5dbf7ff1d095e19967e8b965bc
``celle_alf_eco1``          ``build/eco1/final/celle_alf.def``       10bdef08020770c9831f8641727b20b9216c5c15015e00b6c8062b1f1bafefc8
``celle_alf_1250_eco1``     ``build/1250/eco1/final/celle_alf.v``    4c24cd0a6ffd4858bed25f8a3a0a5c8da04d14808f4254977931590b67939de2
``celle_alf_1250_eco1``     ``build/1250/eco1/final/celle_alf.def``  0bc18aaaa541abf4d64127593828afd41a870515d1024035b2e5b853e030e1da
=========================== ======================================== ==================================================================
