# Layout picture of a placed level

set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach regfile {fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$regfile.lef
}
if {$level == "wleq_cluster"} {
  foreach partition {wleq_lane wleq_update} {
    read_lef $::env(BUILD)/$partition/abstract/$partition.lef
  }
}
read_def $::env(DEF)

save_image -resolution 0.25 $::env(IMAGE)
