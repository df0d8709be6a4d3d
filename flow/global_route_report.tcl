# Global route report

source $::env(SXE_FLOW_DIR)/report_corners.tcl
report_corners "global route"
