# SETTINGS
set level      $::env(LEVEL)
set build_dir  $::env(BUILD_DIR)
source flow/settings/$level.tcl
set_thread_count $::env(THREADS)

proc read_libraries {} {
    foreach lib [concat [list $::env(LIB_SLOW)] $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

proc read_physical_libraries {} {
    foreach lef [concat [list $::env(TECH_LEF) $::env(CELL_LEF)] $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}

proc read_stage {stage} {
    read_db $::build_dir/$stage.odb
    read_libraries
}

# Placement estimates use the platform's correlated layer values. Sign-off extracts with the
# kit's max, nominal and min rule files instead.
proc read_mode_constraints {mode} {
    read_sdc constraints/$::level.$mode.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::dont_use_cells
}
