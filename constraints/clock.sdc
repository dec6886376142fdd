# Core clock period in ps
# The one source of the period: every mode's constraints of every level read it, and the views and the
# generated copies of the constraints take it from here. The shares of the period (partition channels, scan
# ends in the functional mode, the reset wire) follow it.
set core_period 769
