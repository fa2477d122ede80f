# Layout stage under the router's own end checks

# Name the checks that decide the exit status
check_run $::env(FLOW_CHECKS)

source flow/$::env(FLOW_STAGE).tcl
