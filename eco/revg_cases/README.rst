Revision G's stored cases
=========================

These are the testbench cases of revision G, written by revision G's own ``model/make_cases.py`` (in ``eco/revg_tests.patch``) in the patched copy, from fixed seeds. Revision G's rules change every result, so make copies them whole into ``tests/cases`` of revision G's copy in place of the released cases, and the copy's ``tests/cases/README.rst`` describes them. To write them again, run ``python3 model/make_cases.py`` in ``build/revg/tree`` and copy its ``tests/cases/*.hex`` here.
