# Top level before the final report

# Copy the partitions' GDS for the merge, with their via cells renamed
exec python3 $::env(FLOW_DIR)/wleq_cluster/unique_vias.py $::env(PARTITION_GDS_COPIES) \
  {*}$::env(PARTITION_GDS) >@ stdout
