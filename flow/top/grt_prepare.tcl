# Top global route preparation

source $::env(LZD_ROOT)/flow/hooks/grt_prepare.tcl
source $::env(LZD_ROOT)/flow/top/regions.tcl
