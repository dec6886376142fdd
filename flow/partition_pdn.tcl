# Partition power grid

source $::env(FLOW_DIR)/pdn.tcl

# Add M6 straps halfway between the core grid's, which doubles both the
# supply pins and the points where the top's M7 straps feed them
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 3.213

# Add M5 straps over the register files at a fifth of the core grid's pitch,
# joined to the M6 straps. With only the core grid's straps, each register
# file drew its supply through one M5 strap of each net.
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid regfiles -layers {M5 M6}
