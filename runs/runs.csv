run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,record
r011,2026-12-24,join_partition,final,58.0,0.0,-3.1,0,0,19065,3699cd8,20261224_partition_keepout_sizing.rst
r012,2026-12-24,join_initializer,cts,39.6,0.0,10.0,,,,3699cd8,20261224_top_on_partition_views.rst
r013,2026-12-24,join_initializer,route,85.6,0.0,10.6,0,0,136392,3699cd8,20261224_top_on_partition_views.rst
r014,2026-12-24,join_partition,final,58.0,0.0,-3.1,0,0,19915,3699cd8,20261224_partition_keepout_sizing.rst
r015,2026-12-24,join_partition,place,,,,,,,3699cd8,20261224_early_signoff.rst
r016,2026-12-24,join_initializer,place,,,,,,,3699cd8,20261224_early_signoff.rst
r017,2026-12-24,join_initializer,place,,,,,,,3699cd8,20261224_early_signoff.rst
r018,2026-12-24,join_initializer,place,,,,,,,3699cd8,20261224_early_signoff.rst
r019,2026-12-24,join_partition,signoff,47.6,0.0,11.6,,,,3699cd8,20261224_extraction_for_timing.rst
r020,2026-12-24,join_partition,final,36.0,0.0,11.8,0,0,19065,3699cd8,20261224_extraction_for_timing.rst
r021,2026-12-24,join_initializer,route,84.5,0.0,6.0,0,0,136836,3699cd8,20261224_extraction_for_timing.rst
r022,2026-12-24,join_initializer,place,,,,,,,3699cd8,20261224_early_signoff.rst
r023,2026-12-24,join_partition,signoff,47.6,0.0,11.6,0,0,13220,fba886a,20261224_partition_signoff.rst
r024,2026-12-24,join_initializer,finish,84.4,0.0,6.0,0,0,,fba886a,20261224_partition_signoff.rst
r025,2026-12-24,join_partition,route,17.1,0.0,11.7,0,0,,7b39011,
r025,2026-12-24,join_initializer,route,84.9,0.0,0.9,0,0,,7b39011,
r026,2026-12-24,join_partition,final,42.2,0.0,11.7,0,0,19066,78770a3,20261224_partition_drop.rst
r026,2026-12-24,join_initializer,final,73.4,0.0,8.7,0,0,,78770a3,20261224_partition_drop.rst
r027,2026-12-24,join_partition,signoff,,,,,,,78770a3,20261224_partition_drop.rst
r028,2026-12-24,join_initializer,signoff,80.8,0.0,8.3,,0,,78770a3+,20261224_top_signoff.rst
r029,2026-12-24,join_partition,signoff,51.8,0.0,11.2,0,0,19067,77aa274,20261224_partition_drop.rst
r030,2026-12-24,join_initializer,signoff,80.8,0.0,8.3,0,0,,c0d6391,20261224_top_signoff.rst
r031,2026-12-24,join_initializer,route,,,,0,0,,c0d6391,
r032,2026-12-24,join_initializer,final,46.3,0.0,6.5,0,0,,05d3b48,20261224_top_signoff.rst
r033,2026-12-24,join_initializer,signoff,55.8,0.0,7.4,0,0,,05d3b48,20261224_top_signoff.rst
r034,2026-12-24,join_initializer,route,,,,0,0,,09e38af,20261224_top_signoff.rst
r035,2026-12-24,join_partition,eco,15.0,0.0,11.2,0,0,,94574bf,20261224_eco_exercise.rst
r037,2026-12-24,join_initializer,route,,,,0,0,,c4a4d7d,20261224_release.rst
r038,2026-12-24,join_initializer,route,,,,0,0,,d015c3a,20261224_release.rst
r036,2026-12-24,join_partition,signoff,51.8,0.0,11.2,0,0,19066,6023501,20261224_release.rst
r036,2026-12-24,join_initializer,signoff,55.8,0.0,7.4,0,0,,6023501,20261224_release.rst
r039,2026-12-24,join_initializer,route,,,,0,0,,34c3bba,20261224_release.rst
r040,2026-12-24,join_initializer,eco,46.3,0.0,3.0,,0,,1b7c768,20261224_abort_eco.rst
r041,2026-12-24,join_initializer,signoff,56.6,,-0.8,,,,1b7c768,20261224_abort_eco.rst
r042,2026-12-24,join_initializer,eco,46.3,0.0,6.5,,0,,89af929,20261224_abort_eco.rst
r043,2026-12-24,join_initializer,signoff,53.4,,7.4,,,,89af929,20261224_abort_eco.rst
r044,2026-12-24,join_partition,signoff,51.8,0.0,11.2,0,0,19066,cd7dbc5,20261224_abort_eco.rst
r044,2026-12-24,join_initializer,signoff,55.8,0.0,7.4,0,0,,cd7dbc5,20261224_abort_eco.rst
r044,2026-12-24,join_initializer-abort,signoff,53.4,0.0,7.4,0,0,,cd7dbc5,20261224_abort_eco.rst
r045,2026-12-25,join_initializer-abort,signoff,53.0,0.0,7.4,0,0,,working build after the ECO fix,20261224_abort_eco.rst
r046,2026-12-25,join_initializer-abort,signoff,54.0,0.0,7.4,0,0,,working build (new flops moved to their leaf),20261225_abort_signoff.rst
r047,2026-12-25,join_initializer-abort,signoff,53.2,0.0,7.4,0,0,,working build at 0849caf's script,20261225_abort_signoff.rst
r048,2026-12-25,join_partition,signoff,51.8,0.0,11.2,0,0,19066,0849caf,20261225_abort_signoff.rst
r048,2026-12-25,join_initializer,signoff,55.8,0.0,7.4,0,0,,0849caf,20261225_abort_signoff.rst
r048,2026-12-25,join_initializer-abort,signoff,53.2,0.0,7.4,0,0,,0849caf,20261225_abort_signoff.rst
r049,2026-12-25,join_partition,route,5.5,0.0,11.9,,,,1c695d5+,20261225_macro_gating.rst
r050,2026-12-25,join_partition,signoff,31.1,,11.3,0,0,,2c4ffd5,20261225_macro_gating.rst
r050,2026-12-25,join_initializer,signoff,93.5,,3.9,0,0,,2c4ffd5,20261225_macro_gating.rst
r051,2026-12-25,join_partition,signoff,9.5,,11.7,0,0,,da00f4e,20261225_macro_gating.rst
r052,2026-12-25,join_initializer,cts,,,,,,,45cf5e4,20261225_macro_gating.rst
r053,2026-12-25,join_partition,signoff,31.1,0.0,11.3,0,0,19033,6346260,20261225_macro_gating.rst
r053,2026-12-25,join_initializer,signoff,93.5,0.0,3.9,0,0,,6346260,20261225_macro_gating.rst
r054,2026-12-25,join_partition,signoff,-5.2,-20.4,12.0,0,0,,24ee709,20261225_speed_grade.rst
r054,2026-12-25,join_initializer,signoff,37.2,0.0,7.8,0,0,,24ee709,20261225_speed_grade.rst
r055,2026-12-25,join_partition,signoff,7.9,0.0,11.4,0,0,,b2f07bc,20261225_speed_grade.rst
r055,2026-12-25,join_initializer,signoff,29.8,0.0,10.6,0,0,,b2f07bc,20261225_speed_grade.rst
r056,2026-12-25,join_partition,cts,,,,,,,99574e7,20261225_speed_grade.rst
r057,2026-12-25,join_partition,signoff,24.9,0.0,11.4,0,0,,99574e7,20261225_speed_grade.rst
r057,2026-12-25,join_initializer,signoff,19.5,0.0,6.0,0,0,,99574e7,20261225_speed_grade.rst
r058,2026-12-25,join_initializer,cts,,,,,,,9591a15,20261225_speed_grade.rst
r059,2026-12-25,join_partition,signoff,32.0,0.0,11.5,0,0,,27adda9,20261225_speed_grade.rst
r059,2026-12-25,join_initializer,signoff,9.3,0.0,9.0,0,0,,27adda9,20261225_speed_grade.rst
r060,2026-12-25,join_partition,signoff,32.0,0.0,11.5,0,0,13236,27adda9,20261225_speed_grade.rst
r060,2026-12-25,join_initializer,signoff,23.7,0.0,10.4,0,0,9222,27adda9,20261225_speed_grade.rst
r061,2026-12-25,join_initializer,signoff,21.8,0.0,12.6,0,0,,27adda9+,20261225_speed_grade.rst
r062,2026-12-25,join_partition,signoff,32.0,0.0,11.5,0,0,13236,c6f6151,20261225_speed_grade.rst
r062,2026-12-25,join_initializer,signoff,21.8,0.0,12.6,0,0,9220,c6f6151,20261225_speed_grade.rst
r063,2026-12-26,join_partition,signoff,34.0,0.0,11.8,0,0,,60bd029+,20261226_spare_cells.rst
r063,2026-12-26,join_initializer,final,33.8,0.0,10.0,0,0,,60bd029+,20261226_spare_cells.rst
r064,2026-12-26,join_initializer,final,-51.3,-11991.5,-18.4,0,,,60bd029+,20261226_spare_cells.rst
r065,2026-12-26,join_initializer,final,32.6,0.0,5.5,0,,,60bd029+,20261226_spare_cells.rst
r066,2026-12-26,join_initializer,final,33.3,0.0,0.9,0,,,60bd029+,20261226_spare_cells.rst
r067,2026-12-26,join_initializer,final,-1.6,-2.6,10.7,0,,,60bd029+,20261226_spare_cells.rst
r068,2026-12-26,join_initializer,final,18.7,0.0,12.6,0,,,60bd029+,20261226_spare_cells.rst
r069,2026-12-26,join_partition,final,26.4,0.0,11.8,0,0,,60bd029+,20261226_spare_cells.rst
r069,2026-12-26,join_initializer,final,38.1,0.0,8.0,0,0,,60bd029+,20261226_spare_cells.rst
r070,2026-12-26,join_partition,signoff,37.5,0.0,11.3,0,0,13331,b2a7e66,20261226_spare_cells.rst
r070,2026-12-26,join_initializer,signoff,30.2,0.0,7.4,0,0,8936,b2a7e66,20261226_spare_cells.rst
r071,2026-12-26,join_initializer,eco,38.1,0.0,8.0,0,0,,67ebc40+,20261226_spare_cells.rst
r072,2026-12-26,join_initializer,eco,31.0,0.0,6.6,0,0,,67ebc40+,20261226_spare_cells.rst
r073,2026-12-26,join_partition,final,23.7,0.0,11.9,,,,9785149+,20261226_release_1_5.rst
r073,2026-12-26,join_initializer,final,-1.7,,10.4,,,,9785149+,20261226_release_1_5.rst
r074,2026-12-26,join_initializer,final,5.7,0.0,6.0,,,,b7ee7b9+,20261226_release_1_5.rst
r075,2026-12-26,join_initializer,final,0.7,0.0,11.7,,,,9785149,20261226_release_1_5.rst
r076,2026-12-26,join_initializer,final,0.7,0.0,11.7,,,,9785149,20261226_release_1_5.rst
r077,2026-12-26,join_initializer,final,5.7,0.0,6.0,,,,01354eb,20261226_release_1_5.rst
r078,2026-12-26,join_initializer,final,9.7,0.0,10.9,,0,,52a70f8,20261226_release_1_5.rst
r079,2026-12-26,join_initializer,final,9.7,0.0,10.9,,0,,97e29a4,20261226_release_1_5.rst
r080,2026-12-26,join_partition,signoff,30.2,0.0,11.0,0,0,13139,97e29a4,20261226_release_1_5.rst
r080,2026-12-26,join_initializer,signoff,13.4,0.0,10.7,0,0,9805,97e29a4,20261226_release_1_5.rst
r081,2026-12-26,join_partition,signoff,30.2,0.0,11.0,0,0,13139,ea0977f,20261226_release_1_5.rst
r081,2026-12-26,join_initializer,signoff,11.8,0.0,10.8,0,0,9807,ea0977f,20261226_release_1_5.rst
