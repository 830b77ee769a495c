# ============================================================================
# views.tcl  Abstract and netlists of the final database
# ============================================================================

# openroad -no_init -exit flow/scripts/views.tcl, with VIEWS_DIR naming the
# folder of the views.

source flow/settings.tcl
source flow/scripts/session.tcl

set odb_file  [setting_from_env VIEWS_ODB $build_dir/6_final.odb]
set views_dir [setting_from_env VIEWS_DIR $build_dir/views]

if {![file isfile $odb_file]} {
    error "views: missing database '$odb_file'"
}
file mkdir $views_dir
set_thread_count $num_cores
load_liberty
read_db $odb_file
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every routing layer is blocked over the whole outline except at the pins.
# The signal pins sit on the edges (M4 west and east, M5 north and south),
# and the supply pins are the grid's M9 straps.
write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Physical-only cells (fill, decap, tap) are the core cells without a
# timing view.
set physical_masters {}
set physical_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [llength [get_lib_cells -quiet [$master getName]]]} {
        continue
    }
    dict incr physical_masters [$master getName]
    incr physical_count
}
dict for {name count} $physical_masters {
    puts [format "physical-only %-36s %7d" $name $count]
}
puts [format "physical-only %-36s %7d of %d instances" total $physical_count [llength [$block getInsts]]]

# Logical netlist for timing, simulation and equivalence.
write_verilog -remove_cells [dict keys $physical_masters] $views_dir/$design_name.v

# Every instance with its supply connections, for LVS.
write_verilog -include_pwr_gnd $views_dir/${design_name}_pg.v
