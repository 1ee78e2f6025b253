source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_twins.tcl]

read_verilog $::env(NETLIST)
link_design $design_top
read_stage_constraints
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA
# Flops are counted at their scan twins' size, because the swap comes right after this stage.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set width [expr {[$master getWidth] / double($dbu) + 2 * $macro_halo}]
        set height [expr {[$master getHeight] / double($dbu) + 2 * $macro_halo}]
        set macro_area [expr {$macro_area + $width * $height}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Taps take one site in every 2 x tap_distance of row.
set tap_share [expr {0.46 / (2.0 * $tap_distance)}]
set core_area [expr {($cell_area + (1 - $tap_share) * $macro_area) / ($target_utilization - $tap_share)}]
set row_height 2.72
set sized_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
puts [format "floorplan: cells %.0f um2, macros with halos %.0f um2, %.0f um of core height at the target" \
    $cell_area $macro_area $sized_height]

# The outline was fixed at RTL freeze from the measured area.
set core_height $frozen_core_height
puts [format "floorplan: core %.1f x %.1f um, %.1f%% utilization with halos" $core_width $core_height \
    [expr {100.0 * ($cell_area + (1 - $tap_share) * $macro_area) / ($core_width * $core_height) + 100.0 * $tap_share}]]

# OUTLINE
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/make_tracks.tcl

set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]

# SLOT BUFFER MACROS
# Each row's top edge sits sram_grid_offset above a multiple of sram_grid, an offset at which sky130
# SRAM columns are known to route to every pin.
proc snap_top {bottom height} {
    global sram_grid sram_grid_offset
    set top [expr {$bottom + $height}]
    set top [expr {ceil(($top - $sram_grid_offset) / $sram_grid - 1e-9) * $sram_grid + $sram_grid_offset}]
    return [expr {round(($top - $height) * 1000) / 1000.0}]
}

set sram_512 [[ord::get_db] findMaster $sram_512_master]
set sram_width [expr {[$sram_512 getWidth] / double($dbu)}]
set sram_height [expr {[$sram_512 getHeight] / double($dbu)}]
set west_x [expr {$x0 + $sram_strip}]
set east_x [expr {$x1 - $sram_strip - $sram_width}]

set row_bottom [snap_top [expr {$y0 + $south_height}] $sram_height]
for {set row 0} {$row < 6} {incr row} {
    set row_y($row) $row_bottom
    set row_bottom [snap_top [expr {$row_bottom + $sram_height + $sram_channel}] $sram_height]
}
set sram_top [expr {$row_y(5) + $sram_height}]

foreach inst $macros {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $sram_512_master} continue
    if {![regexp {u_sram_([ab])([0-5])\M} $name -> column row]} {
        error "floorplan: $name is no slot buffer SRAM"
    }
    if {$column eq "a"} {
        set x $west_x
        set orient [lindex $sram_west_orients [expr {$row % 2}]]
    } else {
        set x $east_x
        set orient [lindex $sram_east_orients [expr {$row % 2}]]
    }
    place_macro -macro_name $name -location [list $x $row_y($row)] -orientation $orient -exact
}

# OFDM MACROS
set sram_256 [[ord::get_db] findMaster $sram_256_master]
set small_height [expr {[$sram_256 getHeight] / double($dbu)}]
set small_y [snap_top [expr {$y1 - $sram_north_gap - $small_height}] $small_height]
foreach inst $macros {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $sram_256_master} continue
    if {[string match *u_sram_chest* $name]} {
        set x [expr {$x0 + $sram_chest_x}]
    } elseif {[string match *u_sram_evm* $name]} {
        set x [expr {$x0 + $sram_evm_x}]
    } else {
        error "floorplan: $name is no OFDM SRAM"
    }
    place_macro -macro_name $name -location [list $x $small_y] -orientation R0 -exact
}

foreach inst $macros {
    $inst setPlacementStatus FIRM
}

# ROUTING STRIPS
# The strips between the columns and the core edges carry the routes to the macros' outer pins.
# They lose their rows and get hard blockages, so that no cell or tap lands there.
proc cut_rows_in {block left bottom right top} {
    set dbu [$block getDbUnitsPerMicron]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $bottom * $dbu || [$box yMin] >= $top * $dbu} continue
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set y [$box yMin]
        set orient [$row getOrient]
        set row_left [$box xMin]
        set row_right [$box xMax]
        set cut_left [expr {int(floor(($left * $dbu - $row_left) / double($site_width))) * $site_width + $row_left}]
        set cut_right [expr {int(ceil(($right * $dbu - $row_left) / double($site_width))) * $site_width + $row_left}]
        if {$cut_right <= $row_left || $cut_left >= $row_right} continue
        odb::dbRow_destroy $row
        set sites [expr {($cut_left - $row_left) / $site_width}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_w $site $row_left $y $orient HORIZONTAL $sites $site_width
        }
        set sites [expr {($row_right - $cut_right) / $site_width}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_e $site $cut_right $y $orient HORIZONTAL $sites $site_width
        }
    }
}

set strip_bottom [expr {$row_y(0) - $macro_halo}]
set strip_top [expr {$sram_top + $macro_halo}]
cut_rows_in $block $x0 $strip_bottom $west_x $strip_top
cut_rows_in $block [expr {$east_x + $sram_width}] $strip_bottom $x1 $strip_top
create_blockage -region [list $x0 $strip_bottom $west_x $strip_top]
create_blockage -region [list [expr {$east_x + $sram_width}] $strip_bottom $x1 $strip_top]

# TAPS
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNELS
# Soft blockages keep global placement out of the channels between SRAM rows, whose mouths
# overflow in global routing once filled with logic. Buffers and legalization may still use them.
for {set row 0} {$row < 5} {incr row} {
    set bottom [expr {$row_y($row) + $sram_height}]
    set top $row_y([expr {$row + 1}])
    foreach x [list $west_x $east_x] {
        create_blockage -region [list $x $bottom [expr {$x + $sram_width}] $top] -soft
    }
}

# The band between the top SRAM row and the first lanes takes the write pins of row 5 and the buses
# that leave the spine, so it gets a soft blockage like the channels.
create_blockage -region [list $x0 [expr {$sram_top + $macro_halo}] $x1 [expr {$sram_top + $lane_gap}]] -soft

# REGIONS
set middle_x [expr {($x0 + $x1) / 2}]
set middle_y [expr {($y0 + $y1) / 2}]
set lane_bottom [expr {$sram_top + $lane_gap}]

proc unit_group {region name patterns} {
    set block [$region getBlock]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        # A cell joins the first region whose patterns it matches.
        if {[$inst getGroup] ne "NULL"} continue
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    return [list $group $count]
}

proc unit_region {block name boxes patterns} {
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box left bottom right top
        odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
            [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
    }
    lassign [unit_group $region $name $patterns] group count
    puts [format "floorplan: region %s holds %d cells" $name $count]
}

unit_region $block south [list [list $x0 $y0 $x1 [expr {$y0 + $south_height}]]] \
    [concat [dict get $unit_patterns smp_if] [dict get $unit_patterns capture]]

# Lanes sit in pairs either side of the centre line, in trunk order from south to north.
set lane_area 0.0
foreach inst [$block getInsts] {
    if {[string match [string map {%d *} $lane_pattern] [string map {\\ {}} [$inst getName]]]} {
        set master [$inst getMaster]
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set master [[ord::get_db] findMaster $twin]
        }
        set lane_area [expr {$lane_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set lane_rows [expr {($lane_count + 1) / 2}]
set lane_height [expr {$lane_area / $lane_density / ($x1 - $x0) / $lane_rows}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set bottom [expr {$lane_bottom + ($lane / 2) * $lane_height}]
    set top [expr {$bottom + $lane_height}]
    if {$lane % 2 == 0} {
        set box [list $x0 $bottom $middle_x $top]
    } else {
        set box [list $middle_x $bottom $x1 $top]
    }
    set patterns [list [string map [list %d $lane] $lane_pattern]]
    if {$lane == 0} {
        lappend patterns $first_stage_pattern
    }
    if {$lane % $lanes_per_stage == 0 && $lane > 0} {
        lappend patterns [string map [list %d [expr {$lane / $lanes_per_stage}]] $stage_pattern]
    }
    if {$lane == $lane_count - 1} {
        lappend patterns [string map [list %d [expr {($lane_count + $lanes_per_stage - 1) / $lanes_per_stage}]] $stage_pattern]
    }
    unit_region $block lane_$lane [list $box] $patterns
}
set north_bottom [expr {$lane_bottom + $lane_rows * $lane_height}]

lassign $regs_box regs_width regs_height
set regs_top [expr {$north_bottom + $regs_height}]
unit_region $block regs [list [list $x0 $north_bottom [expr {$x0 + $regs_width}] $regs_top]] \
    [dict get $unit_patterns regs]

# The result port sits under its pins, because res_ready reaches the skid register in the same cycle.
lassign $res_port_box res_width res_height
set res_bottom [expr {$y1 - $res_height}]
unit_region $block res_port \
    [list [list [expr {$middle_x - $res_width / 2}] $res_bottom [expr {$middle_x + $res_width / 2}] $y1]] \
    [dict get $unit_patterns res_port]
# Each north unit gets a box of its own, sized from its cells at the lanes' density, so that no
# root clock gate serves registers spread over the whole north part. A region is clipped to the
# core and to the OFDM macros' halos.
proc cell_area {block patterns} {
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                set master [$inst getMaster]
                set twin [scan_twin [$master getName]]
                if {$twin ne ""} {
                    set master [[ord::get_db] findMaster $twin]
                }
                set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
                break
            }
        }
    }
    return $area
}

set macro_top [expr {$small_y - $macro_halo}]
foreach {unit place} $north_regions {
    lassign $place centre_x centre_y ratio
    set patterns [dict get $unit_patterns $unit]
    set area [expr {[cell_area $block $patterns] / $lane_density}]
    set width [expr {sqrt($area * $ratio)}]
    set height [expr {$area / $width}]
    set left [expr {max($x0, $x0 + $centre_x - $width / 2)}]
    set right [expr {min($x1, $x0 + $centre_x + $width / 2)}]
    set bottom [expr {max($north_bottom, $y0 + $centre_y - $height / 2)}]
    set top [expr {min($macro_top, $y0 + $centre_y + $height / 2)}]
    puts [format "floorplan: %s %.0f um2 of cells in %.0f x %.0f um at %.0f, %.0f" $unit \
        [expr {$area * $lane_density}] [expr {$right - $left}] [expr {$top - $bottom}] $left $bottom]
    unit_region $block $unit [list [list $left $bottom $right $top]] $patterns
}

# PINS
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return [lsort -unique $names]
}

place_pin -pin_name $core_clock_pin -layer $pin_layer_horizontal -location [list 0 $core_clock_pin_y] -force_to_die_boundary
set_io_pin_constraint -region bottom:[expr {$middle_x - 300}]-[expr {$middle_x + 300}] -pin_names [port_names $south_pins]
set_io_pin_constraint -region top:[expr {$middle_x - 300}]-[expr {$middle_x + 300}] -pin_names [port_names $north_pins]
set_io_pin_constraint -region left:$north_bottom-$regs_top -pin_names [port_names $west_pins]
set_io_pin_constraint -region right:[expr {$core_clock_pin_y - 200}]-[expr {$core_clock_pin_y + 200}] -pin_names [port_names $east_pins]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 50

# CLOCK ROOTS
# Each root mux gets a small region, so that placement cannot pull it away from its pin or the centre.
proc pin_centre {block name} {
    set dbu [$block getDbUnitsPerMicron]
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

lassign [pin_centre $block clk_smp] smp_x smp_y
lassign [pin_centre $block pclk] apb_x apb_y
lassign [pin_centre $block $core_clock_pin] core_x core_y
set root_places [list core [list [expr {$x0 + $clock_root_box}] $core_y] \
                     smp [list $smp_x [expr {$y0 + $clock_root_box}]] \
                     apb [list [expr {$x0 + $clock_root_box}] $apb_y]]
foreach {root pattern} $clock_roots {
    lassign [dict get $root_places $root] x y
    unit_region $block clock_root_$root \
        [list [list [expr {$x - $clock_root_box}] [expr {$y - $clock_root_box}] \
                   [expr {$x + $clock_root_box}] [expr {$y + $clock_root_box}]]] [list $pattern]
}

puts [format "floorplan: slot buffer %.1f to %.1f um, lanes %.1f to %.1f um" \
    $row_y(0) $sram_top $lane_bottom $north_bottom]

save_stage 2_1_floorplan
