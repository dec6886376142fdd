run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
001_outline,wleq_cluster,gplace,-334.0,-5216.1,-1.0,not kept,n/a,1908.0
001_outline,wleq_cluster,place,-331.2,-5294.5,-2.6,not kept,n/a,1968.6
004_placement_timing,wleq_lane,gplace,-29.3,-66.5,-8.7,0.0997,n/a,2512.0
004_placement_timing,wleq_lane,place,5.5,0.0,-8.8,0.0997,n/a,2518.9
004_placement_timing,wleq_update,gplace,-42.4,-102.1,-4.8,0.0995,n/a,2630.2
004_placement_timing,wleq_update,place,15.6,0.0,-5.9,0.0995,n/a,2637.7
004_placement_timing,wleq_cluster,gplace,-338.0,-5275.7,-2.5,0.0993,n/a,1907.7
004_placement_timing,wleq_cluster,place,-332.3,-5326.5,-2.2,0.0993,n/a,1968.5
007_regfile_tracks,wleq_lane,gplace,-1.6,-1.6,-9.1,not kept,n/a,2509.5
007_regfile_tracks,wleq_lane,place,1.4,0.0,-9.1,not kept,n/a,2516.3
007_regfile_tracks,wleq_lane,route,n/a,n/a,n/a,n/a,0,n/a
007_regfile_tracks,wleq_update,gplace,-57.2,-155.1,-5.1,not kept,n/a,2631.4
007_regfile_tracks,wleq_update,place,4.8,0.0,-6.0,not kept,n/a,2637.4
007_regfile_tracks,wleq_cluster,gplace,-331.4,-6934.6,-0.9,not kept,n/a,1910.0
007_regfile_tracks,wleq_cluster,place,-330.1,-5239.9,-1.6,not kept,n/a,1966.7
008_multiplier_paths,wleq_lane,gplace,-22.3,-55.6,-9.4,0.0992,n/a,2508.9
008_multiplier_paths,wleq_lane,place,-1.8,-3.5,-9.4,0.0992,n/a,2515.8
008_multiplier_paths,wleq_update,gplace,-41.8,-100.1,-5.5,0.0999,n/a,2631.6
008_multiplier_paths,wleq_update,place,11.4,0.0,-6.0,0.0999,n/a,2637.6
008_multiplier_paths,wleq_cluster,gplace,-324.1,-5126.6,-0.6,0.0995,n/a,1907.7
008_multiplier_paths,wleq_cluster,place,-319.7,-5087.6,-2.8,0.0995,n/a,1966.4
010_complex_mults_4,wleq_lane,gplace,-18.0,-32.9,-10.1,n/a,n/a,2709.4
010_complex_mults_4,wleq_lane,place,23.8,0.0,-10.0,n/a,n/a,2716.4
010_complex_mults_4,wleq_update,gplace,-41.8,-49.1,-5.5,n/a,n/a,2783.7
010_complex_mults_4,wleq_update,place,10.4,0.0,-6.3,n/a,n/a,2789.8
010_complex_mults_4,wleq_cluster,gplace,-106.1,-7883.0,-4.6,n/a,n/a,1933.7
010_complex_mults_4,wleq_cluster,place,127.0,0.0,-4.6,n/a,n/a,1984.4
011_partition_clock_tree,wleq_lane,cts,18.6,0.0,12.0,n/a,n/a,2956.8
011_partition_clock_tree,wleq_lane,cts,26.4,0.0,12.0,n/a,n/a,2928.7
011_partition_clock_tree,wleq_update,cts,22.2,0.0,12.0,n/a,n/a,2993.3
012_update_routing,wleq_update,grt,20.1,0.0,12.1,0,n/a,3020.8
012_update_routing,wleq_update,route,n/a,n/a,n/a,0,724,n/a
012_update_routing,wleq_update,place,8.5,0.0,-6.1,n/a,n/a,2789.2
012_update_routing,wleq_update,grt,18.7,0.0,12.1,0,n/a,3003.3
012_update_routing,wleq_update,route,n/a,n/a,n/a,0,0,n/a
013_partition_signoff,wleq_lane,cts,21.0,0.0,12.0,n/a,n/a,2924.7
013_partition_signoff,wleq_lane,grt,17.7,0.0,12.1,0,n/a,2954.0
013_partition_signoff,wleq_lane,final,18.3,0.0,8.2,0,0,2954.0
013_partition_signoff,wleq_update,cts,21.3,0.0,12.0,n/a,n/a,2960.1
013_partition_signoff,wleq_update,grt,14.6,0.0,12.2,0,n/a,3011.8
013_partition_signoff,wleq_update,final,18.6,0.0,10.9,0,0,3011.8
013_partition_signoff,wleq_lane,signoff,24.7,n/a,6.1,0,0,2906.4
013_partition_signoff,wleq_update,signoff,24.8,n/a,10.8,0,0,2955.4
014_top_clock_and_routing,wleq_cluster,place,35.8,0.0,-5.7,n/a,n/a,1975.3
014_top_clock_and_routing,wleq_cluster,grt,n/a,n/a,n/a,1847,n/a,n/a
014_top_clock_and_routing,wleq_cluster,final,19.3,0.0,-6.1,0,0,2417.8
014_top_clock_and_routing,wleq_cluster,final,33.4,0.0,12.4,0,0,2423.4
014_top_clock_and_routing,wleq_cluster,cts,33.4,0.0,8.1,n/a,n/a,2024.9
014_top_clock_and_routing,wleq_cluster,grt,26.3,0.0,13.0,0,n/a,2428.8
014_top_clock_and_routing,wleq_cluster,final,27.1,0.0,11.3,0,0,2428.8
015_reset_and_capture_rules,wleq_update,grt,n/a,n/a,n/a,2,n/a,n/a
015_reset_and_capture_rules,wleq_update,cts,29.2,0.0,12.0,n/a,n/a,2975.4
015_reset_and_capture_rules,wleq_update,grt,18.2,0.0,12.1,0,n/a,3001.5
015_reset_and_capture_rules,wleq_update,final,21.0,0.0,14.4,0,0,3014.7
015_reset_and_capture_rules,wleq_cluster,place,28.2,0.0,-3.3,n/a,n/a,1979.0
015_reset_and_capture_rules,wleq_cluster,final,58.3,0.0,-158.8,0,0,2473.8
015_reset_and_capture_rules,wleq_cluster,cts,15.6,0.0,9.1,n/a,n/a,2102.6
015_reset_and_capture_rules,wleq_cluster,grt,29.2,0.0,11.8,0,n/a,2505.3
015_reset_and_capture_rules,wleq_cluster,final,41.5,0.0,11.8,0,0,2505.3
015_reset_and_capture_rules,wleq_cluster,grt,n/a,n/a,n/a,1,n/a,n/a
015_reset_and_capture_rules,wleq_cluster,gplace,-93.3,-3348.3,-3.5,n/a,n/a,1944.3
015_reset_and_capture_rules,wleq_cluster,place,26.7,0.0,-3.3,n/a,n/a,1992.8
015_reset_and_capture_rules,wleq_cluster,cts,15.0,0.0,8.4,n/a,n/a,2041.4
015_reset_and_capture_rules,wleq_cluster,grt,41.3,0.0,11.3,0,n/a,2450.0
015_reset_and_capture_rules,wleq_cluster,final,46.6,0.0,11.0,0,0,2450.0
016_first_full_signoff,wleq_lane,signoff,24.7,n/a,6.1,0,0,2906.4
016_first_full_signoff,wleq_update,signoff,28.0,n/a,14.3,0,0,2958.3
016_first_full_signoff,wleq_cluster,signoff,46.8,n/a,6.1,0,0,2350.1
017_release_1_0,wleq_lane,signoff,24.7,n/a,6.1,0,0,2906.4
017_release_1_0,wleq_update,signoff,28.0,n/a,14.3,0,0,2958.3
017_release_1_0,wleq_cluster,signoff,46.8,n/a,6.1,0,0,2350.1
018_release_1_0_both,wleq_lane,signoff,24.7,n/a,6.1,0,0,2906.4
018_release_1_0_both,wleq_update,signoff,28.0,n/a,14.3,0,0,2958.3
018_release_1_0_both,wleq_cluster,signoff,46.8,n/a,6.1,0,0,2350.1
018_release_1_0_both,wleq_cluster-eco,signoff,46.7,n/a,6.1,0,0,2349.9
019_metal_only_revision_b,wleq_cluster,final,59.6,0.0,11.1,0,0,2476.6
019_metal_only_revision_b,wleq_cluster,signoff,53.7,n/a,-2.8,0,0,2376.7
019_metal_only_revision_b,wleq_cluster,final,47.2,0.0,12.2,0,0,2475.4
019_metal_only_revision_b,wleq_cluster,signoff,56.0,n/a,3.0,0,0,n/a
019_metal_only_revision_b,wleq_cluster,final,28.5,0.0,11.6,0,0,2497.8
019_metal_only_revision_b,wleq_cluster,signoff,37.2,n/a,11.5,0,0,2397.9
019_metal_only_revision_b,wleq_cluster-eco,final,28.1,0.0,11.6,0,0,2497.8
019_metal_only_revision_b,wleq_cluster-eco,signoff,37.2,n/a,11.5,0,0,2397.9
019_metal_only_revision_b,wleq_lane,signoff,24.7,n/a,6.1,0,0,2906.4
019_metal_only_revision_b,wleq_update,signoff,28.0,n/a,14.3,0,0,2958.3
020_release_1_1,wleq_lane,signoff,24.7,n/a,6.1,0,0,2906.4
020_release_1_1,wleq_update,signoff,28.0,n/a,14.3,0,0,2958.3
020_release_1_1,wleq_cluster,signoff,37.2,n/a,11.5,0,0,2397.9
020_release_1_1,wleq_cluster-eco,signoff,37.2,n/a,11.5,0,0,2397.9
023_register_file_clock_gates,wleq_lane,signoff,24.4,n/a,9.0,0,0,2912.1
023_register_file_clock_gates,wleq_update,signoff,23.2,n/a,10.6,0,0,2963.3
023_register_file_clock_gates,wleq_cluster,signoff,56.5,n/a,10.9,0,0,2429.5
022_revision_b_masks,wleq_cluster-eco,signoff,56.5,n/a,10.9,0,0,2429.5
024_release_1_2,wleq_lane,signoff,24.4,n/a,9.0,0,0,2912.1
024_release_1_2,wleq_update,signoff,23.2,n/a,10.6,0,0,2963.3
024_release_1_2,wleq_cluster,signoff,56.5,n/a,10.9,0,0,2429.5
024_release_1_2,wleq_cluster-eco,signoff,56.5,n/a,10.9,0,0,2429.5
025_speed_grade_measurement,wleq_lane,gplace,-6.6,-7.3,-8.0,0.0987,n/a,2739.0
025_speed_grade_measurement,wleq_lane,place,1.3,0.0,-8.1,n/a,n/a,2745.9
025_speed_grade_measurement,wleq_lane,cts,13.5,0.0,12.0,n/a,n/a,2956.1
025_speed_grade_measurement,wleq_lane,grt,18.3,0.0,12.1,0,n/a,2988.9
025_speed_grade_measurement,wleq_lane,final,22.3,0.0,8.8,0,0,2988.9
025_speed_grade_measurement,wleq_update,gplace,21.9,0.0,-6.7,0.0993,n/a,2806.7
025_speed_grade_measurement,wleq_update,place,25.0,0.0,-7.0,n/a,n/a,2811.6
025_speed_grade_measurement,wleq_update,cts,20.1,0.0,11.9,n/a,n/a,2984.0
025_speed_grade_measurement,wleq_update,grt,17.0,0.0,12.2,0,n/a,3023.9
025_speed_grade_measurement,wleq_update,final,23.1,0.0,11.4,0,0,3023.9
025_speed_grade_measurement,wleq_cluster,gplace,-203.3,-15062.5,-4.3,0.0978,n/a,1956.4
025_speed_grade_measurement,wleq_cluster,place,30.9,0.0,-4.5,n/a,n/a,2001.4
025_speed_grade_measurement,wleq_cluster,cts,22.8,0.0,3.2,n/a,n/a,2120.6
025_speed_grade_measurement,wleq_cluster,grt,37.5,0.0,2.6,0,n/a,2538.9
025_speed_grade_measurement,wleq_cluster,final,55.2,0.0,3.0,0,0,2544.8
026_release_2_0,wleq_lane,signoff,14.3,n/a,9.8,0,0,2940.4
026_release_2_0,wleq_update,signoff,21.4,n/a,10.2,0,0,2964.3
026_release_2_0,wleq_cluster,signoff,34.8,n/a,10.9,0,0,2413.9
026_release_2_0,wleq_cluster-eco,signoff,35.0,n/a,11.0,0,0,2413.9
028_speed_grade_measurement,wleq_cluster,grt,n/a,n/a,n/a,not kept,n/a,n/a
028_speed_grade_measurement,wleq_lane,place,-5.8,-15.7,-8.5,not kept,n/a,2765.6
028_speed_grade_measurement,wleq_lane,cts,6.0,0.0,11.3,not kept,n/a,2960.7
028_speed_grade_measurement,wleq_lane,grt,7.7,0.0,12.1,0,n/a,2989.3
028_speed_grade_measurement,wleq_lane,final,18.5,0.0,10.3,0,0,2989.3
028_speed_grade_measurement,wleq_update,place,12.7,0.0,-4.6,not kept,n/a,2843.5
028_speed_grade_measurement,wleq_update,cts,5.0,0.0,9.8,not kept,n/a,3039.8
028_speed_grade_measurement,wleq_update,grt,4.9,0.0,5.5,0,n/a,3075.1
028_speed_grade_measurement,wleq_update,final,2.2,0.0,12.4,0,0,3092.6
028_speed_grade_measurement,wleq_cluster,place,-6.2,-20.3,-2.5,not kept,n/a,2004.3
028_speed_grade_measurement,wleq_cluster,cts,6.4,0.0,7.2,not kept,n/a,2082.9
028_speed_grade_measurement,wleq_cluster,grt,-0.2,-0.2,7.0,0,n/a,2502.1
028_speed_grade_measurement,wleq_cluster,final,20.4,0.0,7.4,0,0,2502.1
029_release_3_0,wleq_lane,signoff,21.0,n/a,10.1,0,0,2941.7
029_release_3_0,wleq_update,signoff,3.5,n/a,11.7,0,0,3036.2
029_release_3_0,wleq_cluster,signoff,15.0,n/a,7.7,0,0,2402.2
029_release_3_0,wleq_cluster-eco,signoff,15.0,n/a,7.7,0,0,2402.2
030_speed_grade_measurement,wleq_lane,place,-1.8,-3.0,-9.5,not kept,n/a,2789.6
030_speed_grade_measurement,wleq_lane,cts,-13.7,-53.5,5.4,not kept,n/a,3010.8
030_speed_grade_measurement,wleq_lane,grt,-8.6,-25.1,12.1,0,n/a,3048.6
030_speed_grade_measurement,wleq_lane,final,-2.2,-2.2,11.5,0,0,3048.6
030_speed_grade_measurement,wleq_update,place,5.9,0.0,-6.1,not kept,n/a,2863.4
030_speed_grade_measurement,wleq_update,cts,6.3,0.0,-29.0,not kept,n/a,3032.4
030_speed_grade_measurement,wleq_update,grt,4.8,0.0,-18.7,0,n/a,3061.5
030_speed_grade_measurement,wleq_update,final,1.6,0.0,-14.8,0,0,3082.5
030_speed_grade_measurement,wleq_cluster,place,0.2,0.0,-0.2,not kept,n/a,2025.9
030_speed_grade_measurement,wleq_cluster,cts,-51.2,-185.9,8.2,not kept,n/a,2093.6
030_speed_grade_measurement,wleq_cluster,grt,-6.2,-12.0,10.0,0,n/a,2479.1
030_speed_grade_measurement,wleq_cluster,final,8.6,0.0,9.7,0,0,2479.1
030_speed_grade_measurement,wleq_lane,signoff,0.4,n/a,11.5,0,0,3048.6
030_speed_grade_measurement,wleq_update,signoff,4.9,n/a,-15.1,0,0,3082.5
030_speed_grade_measurement,wleq_cluster,signoff,21.1,n/a,6.8,0,0,2479.1
030_speed_grade_measurement,wleq_cluster-eco,signoff,21.9,n/a,7.0,0,0,2479.1
031_speed_grade_closure,wleq_lane,place,-1.8,-3.0,-9.5,not kept,n/a,2789.6
031_speed_grade_closure,wleq_lane,cts,-13.7,-53.5,5.4,not kept,n/a,3010.8
031_speed_grade_closure,wleq_lane,grt,-8.6,-25.1,12.1,0,n/a,3048.6
031_speed_grade_closure,wleq_lane,final,8.8,0.0,9.5,0,0,3048.6
031_speed_grade_closure,wleq_update,place,6.8,0.0,-5.6,not kept,n/a,2869.0
031_speed_grade_closure,wleq_update,cts,5.0,0.0,0.0,not kept,n/a,3022.8
031_speed_grade_closure,wleq_update,grt,3.7,0.0,0.9,0,n/a,3055.2
031_speed_grade_closure,wleq_update,final,0.1,0.0,2.0,0,0,3078.1
031_speed_grade_closure,wleq_cluster,place,-4.8,-23.6,-1.3,not kept,n/a,2024.0
031_speed_grade_closure,wleq_cluster,cts,-55.2,-238.0,8.7,not kept,n/a,2115.1
031_speed_grade_closure,wleq_cluster,grt,-3.1,-5.9,8.3,0,n/a,2510.3
031_speed_grade_closure,wleq_cluster,final,3.6,0.0,8.9,0,0,2510.3
032_release_4_0,wleq_lane,signoff,14.6,n/a,9.2,0,0,3001.1
032_release_4_0,wleq_update,signoff,0.2,n/a,2.0,0,0,3021.7
032_release_4_0,wleq_cluster,signoff,15.3,n/a,8.6,0,0,2410.4
032_release_4_0,wleq_cluster-eco,signoff,15.0,n/a,8.6,0,0,2410.4
033_axi_write_handshake,wleq_cluster,place,-5.5,-34.3,-3.6,not kept,n/a,2030.8
033_axi_write_handshake,wleq_cluster,cts,-28.8,-62.4,7.2,not kept,n/a,2112.5
033_axi_write_handshake,wleq_cluster,grt,-5.5,-6.2,7.7,0,n/a,2497.0
033_axi_write_handshake,wleq_cluster,final,2.8,0.0,8.0,0,0,2506.5
033_axi_write_handshake,wleq_lane,signoff,14.6,n/a,9.2,0,0,3001.1
033_axi_write_handshake,wleq_update,signoff,0.2,n/a,2.0,0,0,3021.7
033_axi_write_handshake,wleq_cluster,signoff,14.4,n/a,7.9,0,0,2406.6
033_axi_write_handshake,wleq_cluster-eco,signoff,14.4,n/a,7.9,0,0,2406.6
034_release_4_1,wleq_lane,signoff,14.6,n/a,9.2,0,0,3001.1
034_release_4_1,wleq_update,signoff,0.2,n/a,2.0,0,0,3021.7
034_release_4_1,wleq_cluster,signoff,14.4,n/a,7.9,0,0,2406.6
034_release_4_1,wleq_cluster-eco,signoff,14.4,n/a,7.9,0,0,2406.6
