source flow/common.tcl
read_stage floorplan
read_mode_constraints $main_mode
set block [ord::get_db_block]

# SCAN CELLS
source flow/scan_swap.tcl

# FIRST GLOBAL PLACEMENT
# Wire length alone, inside the group boxes. The boxes are then released, so later buffers and
# the clock tree can go anywhere.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -density $place_density -random_seed $place_seed
foreach region [$block getRegions] {
    foreach cluster [$region getGroups] {
        foreach inst [$cluster getInsts] {
            $cluster removeInst $inst
        }
        odb::dbGroup_destroy $cluster
    }
    odb::dbRegion_destroy $region
}

# SCAN CHAINS
source flow/scan_stitch.tcl

# FINAL GLOBAL PLACEMENT
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# SLEW AND LOAD REPAIR
# Registers that end up next to their readers leave long wires on the driving side, so slew
# and capacitance are repaired on the final placement. Legalization waits for the next stage.
estimate_parasitics -placement
repair_design

# SAVE
write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
report_design_area
