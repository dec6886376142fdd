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
