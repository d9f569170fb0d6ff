source $::env(PLATFORM_DIR)/setRC.tcl
