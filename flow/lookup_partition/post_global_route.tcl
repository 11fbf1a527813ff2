# Global route: the stage's repair and antenna diodes use approved cells only

source $::env(PROJECT_ROOT)/flow/common/checks.tcl
check_approved_cells "global route repair"
