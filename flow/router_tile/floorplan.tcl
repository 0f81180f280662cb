# ============================================================================
# floorplan.tcl : tile partition and macro placement
# ============================================================================

source $::env(PROJECT)/flow/common/macros.tcl
source [file join [file dirname [info script]] tile.tcl]

# The outline follows from the partitions as loaded, and must be the one
# that the flow was given.
tile_layout [master_size router_port] [master_size router_switch]

set die [[ord::get_db_block] getDieArea]
if {abs([$die dx] / 1000.0 - $tile(width)) > 0.001 || abs([$die dy] / 1000.0 - $tile(height)) > 0.001} {
    utl::error FLW 941 "Die [expr {[$die dx] / 1000.0}] x [expr {[$die dy] / 1000.0}] is not the\
        tile of these partitions, $tile(width) x $tile(height)."
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The ports of the north row are mirrored about the y axis and those of the
# south row about the x axis, so that every port's pin edge faces the switch
# and its link group lies at the outer end (W, E) or next to a central
# region (N, S).
#
# Every partition pin on a horizontal edge sits on an M3 track of its master
# (9 nm past a multiple of 36), and the switch's east pins on every second
# M4 track (12 nm past a multiple of 96). A copy keeps them on the tile's
# tracks at an x that is a multiple of 36 nm, less the master's width and
# 18 nm when it is mirrored about the y axis, and the switch at a y that is
# a multiple of 48 nm.
proc on_grid {value step {phase 0.0}} {
    return [expr {round(($value - $phase) / $step) * $step + $phase}]
}

foreach name {u_port_n u_port_e u_port_w u_port_s u_switch} {
    lassign $tile($name) x y orient
    set width [expr {[[[[ord::get_db_block] findInst $name] getMaster] getWidth] / 1000.0}]
    if {$orient eq "MY"} {
        set x [on_grid $x 0.036 [expr {fmod(0.018 - $width + 1000 * 0.036, 0.036)}]]
    } else {
        set x [on_grid $x 0.036]
    }
    if {$name eq "u_switch"} {
        set y [on_grid $y 0.048]
    }
    place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $orient -exact
}

# M6 over each partition is closed by a routing blockage of its outline
# instead of the abstract's obstruction, over which the global router would
# also take away about half of M7. It is made here, once the partitions are
# placed, because the flow reads fastroute.tcl before that.
set m6 [[ord::get_db_tech] findLayer M6]
foreach name {u_port_n u_port_e u_port_w u_port_s u_switch} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    odb::dbObstruction_create [ord::get_db_block] $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ----------------------------------------------------------------------------
# Engine SRAM
# ----------------------------------------------------------------------------
# The distance-vector table stands flush with the east edge at the foot of
# the east region, below the E link's pins, with its pin edge facing west
# to the engine. The gap above the port is the macros' row halo.
set sram [macros_of fakeram7_256x32 1]
lassign [master_size fakeram7_256x32] sram_width sram_height
lassign $tile(east_region) east_left east_right east_bottom east_top
place_macro -macro_name $sram \
    -location [list [expr {$east_right - $sram_width}] [expr {$east_bottom + $::env(MACRO_ROWS_HALO_Y)}]] \
    -orientation R0

lassign $tile(u_port_w) - south_y
lassign $tile(u_port_n) - north_y
lassign $tile(port) port_width port_height
set south_top [expr {$south_y + $port_height}]
set north_top [expr {$north_y + $port_height}]

# ----------------------------------------------------------------------------
# Keep-outs for the top's logic
# ----------------------------------------------------------------------------
# Left to itself, the placer packs the top's logic where the channels meet
# the central regions, which is where the N and S links turn. Keep-outs
# over the channels, the strips and the first 15 um of each central region
# send it into the regions. They are empty regions here, because the global
# placer counts every placement blockage of the tile against each fence
# below. global_place_done.tcl turns them into soft blockages, whose rows
# still take the repair buffers of long nets, and the two strips into
# fences of their port buffers.
proc keep_out {name x1 y1 x2 y2} {
    set region [odb::dbRegion_create [ord::get_db_block] keep_out_$name]
    odb::dbBox_create $region [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}] \
        [expr {round($x2 * 1000)}] [expr {round($y2 * 1000)}]
}

lassign $tile(south_region) region_west region_east
set switch_box [[[ord::get_db_block] findInst u_switch] getBBox]
set switch_y   [expr {[$switch_box yMin] / 1000.0}]
set switch_top [expr {[$switch_box yMax] / 1000.0}]

set mouth 15.0

keep_out strip_south   0 0 $tile(width) [expr {floor($south_y / 0.27) * 0.27}]
keep_out mouth_south   $region_west [expr {$south_top - $mouth}] $region_east $south_top
keep_out channel_south 0 $south_top $tile(width) $switch_y
keep_out channel_north 0 $switch_top $tile(width) $north_y
keep_out mouth_north   $region_west $north_y $region_east [expr {$north_y + $mouth}]
keep_out strip_north   0 [expr {ceil($north_top / 0.27) * 0.27}] $tile(width) $tile(height)

# The legalizer still fills the soft rows under each port's link group,
# where the links turn, with buffers and gates of the top. These rows are
# cut.
proc cut_rows_in {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * 1000)}}] left bottom right top
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $top || [$box yMax] <= $bottom || [$box xMin] >= $right || [$box xMax] <= $left} continue
        set site   [$row getSite]
        set width  [$site getWidth]
        set name   [$row getName]
        set orient [$row getOrient]
        lassign [$row getOrigin] x y
        set end [$box xMax]
        odb::dbRow_destroy $row
        set count [expr {($left - $x) / $width}]
        if {$count > 0} {
            odb::dbRow_create $block ${name}_w $site $x $y $orient HORIZONTAL $count $width
        }
        set start [expr {$x + (($right - $x + $width - 1) / $width) * $width}]
        set count [expr {($end - $start) / $width}]
        if {$count > 0} {
            odb::dbRow_create $block ${name}_e $site $start $y $orient HORIZONTAL $count $width
        }
    }
}

cut_rows_in [expr {$region_west - $plan(switch_start)}] $switch_top $region_west $north_y
cut_rows_in $region_east $south_top [expr {$region_east + $plan(switch_start)}] $switch_y
cut_rows_in 0 $south_top $plan(switch_start) $switch_y
cut_rows_in [expr {$tile(width) - $plan(switch_start)}] $switch_top $tile(width) $north_y

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------
# The netlist is flat, so a block is its registers, found by name, and the
# logic that feeds them alone. The register file stands beside the AHB-Lite
# pins, the engine beside its SRAM below the E link, and each link's
# sideband unit, crossings, dispatch, manager and reset copies beside the
# link's sideband pins: N in the north central region, E and W in their side
# regions above and below the engine and the register file, S in the south
# central region. The clock tree's hook finds the regs, engine and north fences by
# name.
proc sequential {inst} {
    return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

proc fan_in {nets} {
    set cells [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $cells $inst] || [[$inst getMaster] getType] ne "CORE" || [sequential $inst]} continue
            dict set cells $inst 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return [dict keys $cells]
}

proc matches {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc block_nets {patterns extra} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {!([matches $patterns [$inst getName]] && [sequential $inst]) && [lsearch -exact $extra $inst] < 0} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $nets
}

set block [ord::get_db_block]
set ahb_nets {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^(ahb_h|irq)} [$bterm getName]]} {
        lappend ahb_nets [$bterm getNet]
    }
}

# A bus index in a flat name is escaped, so ? stands for each backslash and
# bracket.
#
# A link's fence also holds its copies of the training registers and its
# bit of the top's registers that take the port's CRC report and the link
# state back from the port, whose and-term feeds the link's manager. In
# run r46's trial the managers read the register file's training registers
# directly, and the worst setup path, -74.5 ps at SS, ran from
# TRAIN_TIMEOUT to the N link's manager through 400 ps of wire; the CRC
# registers, free, stood beside the register file at x 30 to 41 um,
# y 166 to 169 um, 70 to 160 um from the N and E fences.
proc link_patterns {index} {
    concat [lmap unit {u_sideband.* u_tx_fifo.* u_rx_fifo.* u_dispatch.* u_link_manager.*
                       side_reset_n_q* link_reset_n_q* sb_down_q* train_timeout_q*
                       retrain_limit_q* retrain_window_q*} {
        string cat g_link??$index??.$unit
    }] [lmap bits {crc_error_seen port_up_1 port_up_2 port_up_seen port_hold_1 port_hold_2
                   port_hold_seen port_failed_seen} {
        string cat $bits??$index??*
    }]
}

set fences [dict create \
    regs       [list u_regs.*          $ahb_nets {}] \
    engine     [list u_engine.*        {}        [list [$block findInst $sram]]] \
    north      [list [link_patterns 0] {}        {}] \
    east_link  [list [link_patterns 1] {}        {}] \
    south_link [list [link_patterns 2] {}        {}] \
    west_link  [list [link_patterns 3] {}        {}]]
set owner [dict create]
dict for {name fence} $fences {
    lassign $fence patterns nets macros
    set members {}
    foreach inst [$block getInsts] {
        if {[matches $patterns [$inst getName]] && [sequential $inst]} {
            dict lappend owner $inst $name
            lappend members $inst
        }
    }
    foreach inst [fan_in [concat $nets [block_nets $patterns $macros]]] {
        dict lappend owner $inst $name
        lappend members $inst
    }
    dict set fences $name $members
}

# A buffer that synthesis put on a port becomes that port's buffer at the
# edge (port_buffers.tcl) and joins no fence. On an output it is the port
# net's only cell; run r47's synthesis put one on ahb_hrdata[24], which the
# regs fence took in and the edge row then left outside it.
proc port_buffer {inst} {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return 0
    }
    foreach pin {A Y} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] > 0 && [llength [$net getITerms]] == 1} {
            return 1
        }
    }
    return 0
}

# Logic that feeds two fences stays free. A fence's edges lie on the site
# and row grid, since the legalizer takes a cell across one as outside.
proc inside {value step origin direction} {
    set units [expr {($value * 1000 - $origin) / $step}]
    set units [expr {$direction > 0 ? ceil($units - 1e-6) : floor($units + 1e-6)}]
    return [expr {round($units) * $step + $origin}]
}

# Fence outlines (um). The side fences leave the first 3.5 um of the west
# and east edges to the port buffers.
#
# The E link's fence leaves the first 8 um beside the switch, 6 um of rows
# past the switch's halo, to the top's logic on the switch's 131 east pins
# (y 119 to 131.6). With the fence up to the switch, that logic went to the
# south channel's east end (78 setting registers, 193 gates and buffers,
# then 129 clock and hold buffers), 35 to 50 um below the pins. Its nets
# then rose over the switch on M7 and crossed into the pins through the
# switch's edge, where no horizontal layer is open: 368 of the 500
# overflowing edges of the global route after the tree (12 rounds). The
# fence keeps most of its area by reaching 10 um higher.
set switch_x    [expr {[$switch_box xMin] / 1000.0}]
set edge_room   3.5
set switch_room 8.0
set west_inner  $edge_room
set east_inner  [expr {$tile(width) - $edge_room}]
set boxes [dict create \
    regs       [list $west_inner 141.0 $switch_x $north_y] \
    engine     [list $east_left $south_top [expr {$east_right - $sram_width - $::env(MACRO_ROWS_HALO_X)}] 124.0] \
    north      [list [expr {$region_east - 20.0}] [expr {$north_y + $mouth}] $region_east $north_top] \
    east_link  [list [expr {$east_left + $switch_room}] 124.2 $east_inner 160.0] \
    south_link [list $region_west [expr {$south_y + 0.5}] [expr {$region_west + 20.0}] 36.0] \
    west_link  [list $west_inner 90.0 $switch_x 116.0]]
dict for {name members} $fences {
    set region [odb::dbRegion_create $block $name]
    lassign [dict get $boxes $name] x1 y1 x2 y2
    odb::dbBox_create $region [inside $x1 54 0 1] [inside $y1 270 270 1] [inside $x2 54 0 -1] [inside $y2 270 270 -1]
    set group [odb::dbGroup_create $region $name]
    set count 0
    set area  0
    foreach inst $members {
        if {![[$inst getMaster] isBlock] && [llength [lsort -unique [dict get $owner $inst]]] < 2 && ![port_buffer $inst]} {
            $group addInst $inst
            $region addInst $inst
            incr count
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        }
    }
    utl::info FLW 972 [format "Fence %s holds %d cells, %.1f um2." $name $count $area]
}

# ----------------------------------------------------------------------------
# Switch settings
# ----------------------------------------------------------------------------
# The top's registers on the switch's east pins (ctl_*) stand in a fence of
# their own beside the pins, without the logic that feeds them, which is
# the engine's. Left free beside the E link's fence, 72 of the 114 stayed
# in the south channel's east end, and the global route after the tree
# still overflowed on 188 edges, 155 of them in the switch's edge (12
# rounds). The fence starts at the first row past the switch's halo.
set settings_left [expr {$east_left + $::env(MACRO_ROWS_HALO_X)}]
set region [odb::dbRegion_create $block switch_settings]
odb::dbBox_create $region [inside $settings_left 54 0 1] [inside 124.2 270 270 1] \
    [inside [expr {$settings_left + 3.5}] 54 0 -1] [inside 150.0 270 270 -1]
set group [odb::dbGroup_create $region switch_settings]
set count 0
set area  0
foreach inst [$block getInsts] {
    if {![string match ctl_* [$inst getName]] || ![sequential $inst] || [$inst getRegion] ne "NULL"} continue
    $group addInst $inst
    $region addInst $inst
    incr count
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
utl::info FLW 972 [format "Fence switch_settings holds %d cells, %.1f um2." $count $area]
