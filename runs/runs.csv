run,name,stage reached,timing from,wns_ps,tns_ps,hold_ps,overflow_tracks,drc,cell_area_um2
001,placement,detailed placement,estimate with ideal clocks,26.4,0,,,,
002,clock_tree_and_route,routed; sign-off slack electrical clocks,sign-off,34.4,0,10.0,0,0,7504.9
003,gap_congestion,routed and ECO,extraction,17.3,0,10.2,91,0,
004,region_adjustment,routed and ECO,extraction,34.0,0,17.2,935,0,
005,first_signoff,GDS; whole sign-off,sign-off,62.6,0,12.9,0,0,7616.3
006,gap_overflow,routed and ECO,extraction,33.3,0,16.4,2,0,
007,second_signoff,GDS; whole sign-off,sign-off,40.9,0,11.8,0,0,7543.6
008,grid_margin,GDS; sign-off power and ir,extraction,29.5,0,13.8,0,0,
009,gap_density,global route,estimate on global routes,21.4,0,,0,,
010,clean_rebuild,GDS and views; whole sign-off,sign-off,21.1,0,14.8,1,0,7657.9
011,signoff_pass,GDS and views; whole sign-off,sign-off,26.5,0,15.4,0,0,7695.9
012,tail_register,GDS and views; whole sign-off,sign-off,39.9,0,16.2,0,0,7544.3
013,row_store_channel,routed and ECO,extraction,21.1,0,,1,0,
014,closure,GDS and views; whole sign-off,sign-off,39.9,0,16.2,0,0,7544.3
015,release,GDS and views; whole sign-off and release run,sign-off,39.9,0,16.2,0,0,7544.3
016,mutant_draws,function checks,,,,,,,
017,grade_1250,routed and ECO; sign-off timing group,sign-off,19.3,0,15.1,1,0,7725.8
018,views_readback,hand-off views read back (both grades),view timing,,,,,,
019,release_celle_alf,GDS and views; whole sign-off and release run,sign-off,39.5,0,15.7,1,0,7681.1
019,release_celle_alf_1250,GDS and views; whole sign-off and release run,sign-off,19.3,0,15.1,1,0,7725.8
020,eco1_celle_alf,ECO on the routed 1.1 database; whole sign-off,sign-off,39.5,0,15.7,,0,7688.6
020,eco1_celle_alf_1250,ECO on the routed 1.1 database; whole sign-off,sign-off,19.4,0,14.0,,0,7733.3
021,release_celle_alf,GDS and views; whole sign-off,sign-off,39.5,0,15.7,1,0,7681.1
021,release_celle_alf_1250,GDS and views; whole sign-off,sign-off,19.3,0,15.1,1,0,7725.8
021,release_celle_alf_eco1,ECO and views; whole sign-off and release run,sign-off,39.5,0,15.7,,0,7688.6
021,release_celle_alf_1250_eco1,ECO and views; whole sign-off and release run,sign-off,19.4,0,14.0,,0,7733.3
023,revb_celle_alf,GDS and views; whole sign-off (record not yet),sign-off,24.4,0,16.4,1,0,7731.4
023,revb_celle_alf_1250,GDS and views; whole sign-off (record not yet),sign-off,24.0,0,15.1,1,0,7883.4
023,revb_nospares_celle_alf,revision B without the spare stage; flow's last stage,extracted at the ECO stage,19.7,0,15.2,1,0,
023,revb_nospares_celle_alf_1250,revision B without the spare stage; flow's last stage,extracted at the ECO stage,15.9,0,17.3,1,0,
025,revb_metal_trial,metal-only trial on revision B (1,125 MHz); frozen base_layers and 8 more checks,sign-off --only,24.4,0,16.4,,0,
024,release_celle_alf_revb,GDS and views; whole sign-off and release run,sign-off,24.4,0,16.4,1,0,7731.4
024,release_celle_alf_1250_revb,GDS and views; whole sign-off and release run,sign-off,24.0,0,15.1,1,0,7883.4
026,eco2_draft_celle_alf_revb,ECO 2 draft (no BUFs on the copies); whole sign-off FAIL: crossings and electrical (slew),sign-off,24.4,0,16.4,,0,7731.4
026,eco2_draft_celle_alf_1250_revb,ECO 2 with halfway BUFs from record groups; whole sign-off FAIL: goals (186 nets rerouted),sign-off,23.5,0,15.5,,0,7883.4
026,eco2_celle_alf_revb,ECO 2 metal-only stage on revision B; sign-off --only (9 checks),sign-off --only,24.5,0,16.4,,0,7731.4
026,eco2_celle_alf_1250_revb,ECO 2 metal-only stage on revision B; sign-off --only (9 checks),sign-off --only,23.9,0,15.1,,0,7883.4
027,release_celle_alf_revb_eco2,ECO 2 layout; whole sign-off and release run,sign-off,24.5,0,16.4,,0,7731.4
027,release_celle_alf_1250_revb_eco2,ECO 2 layout; whole sign-off and release run,sign-off,23.9,0,15.1,,0,7883.4
028,revc_floorplan_602,routed; whole sign-off but record,sign-off,21.4,0,15.7,0,0,7499.1
029,revc_north_runs_602,routed; sign-off slack electrical clocks ir,sign-off,35.9,0,17.2,0,0,
029,revc_outline_598,routed; whole sign-off but record,sign-off,20.3,0,16.7,0,0,7498.7
031,release_celle_alf_revc,revision C; whole sign-off and release run,sign-off,20.3,0,16.7,0,0,7498.7
032,revd_first_build,routed; sign-off slack electrical clocks power ir,sign-off,37.9,0,17.2,0,0,
033,revd_gate_on_leaf,routed; sign-off slack electrical clocks,sign-off,34.5,0,15.3,0,3,
033,revd_gate_on_leaf_input,routed; sign-off slack electrical clocks,sign-off,33.0,0,16.3,0,0,
033,revd_gate_two_levels_up,routed; sign-off slack electrical clocks,sign-off,37.6,0,16.6,0,0,
034,revd_signoff,routed; whole sign-off but record,sign-off,37.6,0,16.6,0,0,7499.0
035,release_celle_alf_revd,revision D; whole sign-off and release run,sign-off,37.6,0,16.6,0,0,7499.0
036,revd_hold_repair,revision D release build; hold buffers by class and hold margins,sign-off,37.6,0,16.6,0,0,7499.0
037,reve_trunk_branches_released_margins,routed; flow timing,flow extraction,25.0,0,10.7,2,0,
037,reve_trunk_branches,routed; sign-off slack electrical,sign-off,29.1,0,9.2,2,0,
037,reve_trunk_branches_eco_setup,routed; whole sign-off but design and record,sign-off,39.2,0,7.6,2,0,7301.9
037,reve_branch_root_alone,routed; flow timing,flow extraction,27.5,0,6.8,9,0,
037,reve_branch_root_two_delays,routed; flow timing,flow extraction,25.4,0,6.7,5,0,
037,reve_trunk_bufx24,routed; flow timing,flow extraction,28.7,0,7.1,4,0,
037,reve_wide_trunk,routed; flow timing,flow extraction,29.3,0,6.6,1,0,
037,reve_root_repeaters_delays,routed; sign-off slack electrical clocks ir power,sign-off,42.1,0,9.8,6,0,
038,reve_signoff,routed; whole sign-off but record,sign-off,42.1,0,9.8,6,0,7299.4
039,stream_power_revd_reve,final netlists; activity and power,sign-off's engine,,,,,,
040,release_celle_alf_reve,revision E; whole sign-off and release run,sign-off,42.1,0,9.8,6,0,7299.4
041,views,hand-off views of the eleven released layouts; read-back,OpenSTA on the views' SPEF and timing views,,,,,,
042,reve_1250_first_build,routed; whole sign-off but record,sign-off,26.2,0,7.9,1,0,7467.7
043,reve_1250_signoff,routed; whole sign-off but record,sign-off,26.9,0,8.0,5,0,7463.2
044,release_1.8,twelve configurations; whole sign-offs and release run of revision E at 1,250 MHz,sign-off,26.9,0,8.0,5,0,7463.2
045,revf_builds,four builds to GDS; floorplan stages written,flow's extraction,49.9,0,7.8,0,0,
046,revf_first_signoff,routed; whole sign-off but record and routing,sign-off,46.6,0,7.6,0,3,7484.6
047,revf_second_build,routed; whole sign-off but record,sign-off,27.8,0,8.4,0,0,7469.2
048,release_1.9,thirteen configurations; whole sign-off and release run of revision F,sign-off,27.8,0,8.4,0,0,7469.2
049,revg_first_signoff,routed; whole sign-off but record,sign-off,1.3,0,10.5,0,0,7708.8
050,release_2.0,fourteen configurations; whole sign-off and release run of revision G,sign-off,1.3,0,10.5,0,0,7708.8
