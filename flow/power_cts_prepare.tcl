source $::env(TSE_ROOT)/flow/synchronizers.tcl
hold_synchronizers 0
source $::env(TSE_ROOT)/flow/cts_prepare.tcl
