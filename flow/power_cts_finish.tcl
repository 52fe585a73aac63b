source $::env(TSE_ROOT)/flow/synchronizers.tcl
hold_synchronizers 1
source $::env(TSE_ROOT)/flow/cts_finish.tcl
