# ============================================================================
# tile.tcl : tile outline and partition origins
# ============================================================================
# Sourced by the tile's floorplan, pin and grid scripts. Run by tclsh with
# the partitions' LEFs, it prints the die or core area for the flow:
#   tclsh tile.tcl die router_port.lef router_switch.lef

source [file join [file dirname [info script]] .. common plan.tcl]

global tile

# ----------------------------------------------------------------------------
# Partition outlines (um)
# ----------------------------------------------------------------------------
# Taken from the partitions' abstracts where they exist, else from the plan
# that their flows were given.
proc lef_size {path master} {
    global plan
    if {![file exists $path]} {
        return $plan($master)
    }
    set file  [open $path]
    set inside 0
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
            set inside [expr {$name eq $master}]
        } elseif {$inside && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
            close $file
            return [list $width $height]
        }
    }
    close $file
    error "$path has no size for $master"
}

# ----------------------------------------------------------------------------
# Rows and columns (um)
# ----------------------------------------------------------------------------
# From south to north: strip, u_port_w and u_port_s, channel, u_switch between
# the west and east regions, channel, u_port_n and u_port_e, strip. The two
# ports of each row stand on either side of a central region. The rows and
# columns are the plan's, to which the switch's pins are aligned:
#   south strip     10  the S link's and the local port's buffers
#   south channel   10  the S link turning west into the south region
#   south region    40  the S link and the local bus going down on every
#                       layer
#   north channel   10  the N link turning east into the north region
#   north region    40  the N link going up on every layer
#   north strip      5  the N link's port buffers
# With a port of 85.05 x 66.69 and the switch of 163.80 x 77.22:
#   width   2 x 85.05 + 40.014                        = 210.114, whole sites
#   height  10 + 66.69 + 10 + 77.22 + 10 + 66.69 + 5  = 245.6, 245.7 in rows
#   west region 19.132 + 4.016 gap, east region 210.114 - 186.948 = 23.2
# The partitions touch the west and east edges, so the core spans the die's
# width. It leaves out one row at the south and north edges, whose outer
# rail would lie on the die's edge and lose its vias.
proc whole {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc tile_layout {port_size switch_size} {
    global plan tile
    lassign $port_size   port_w   port_h
    lassign $switch_size switch_w switch_h

    set east_x   [expr {$port_w + $plan(centre_region)}]
    set south_y  $plan(south_strip)
    set switch_x [expr {$plan(west_region) + $plan(region_gap)}]
    # The switch stands on a multiple of 48 nm (its east pins on M4 tracks),
    # taken downwards, and the north row counts from there, so that neither
    # channel exceeds the plan's width (86.69 had become 86.688, leaving the
    # north channel 10.002 um wide)
    set switch_y [expr {floor(($south_y + $port_h + $plan(south_channel)) / 0.048 + 1e-6) * 0.048}]
    set north_y  [expr {$switch_y + $switch_h + $plan(north_channel)}]

    set tile(width)    [whole [expr {2 * $port_w + $plan(centre_region)}] 0.054]
    set tile(height)   [whole [expr {$north_y + $port_h + $plan(north_strip)}] 0.27]
    set tile(port)     [list $port_w $port_h]
    set tile(switch)   [list $switch_w $switch_h]
    set tile(u_port_n) [list 0.0       $north_y  MY]
    set tile(u_port_e) [list $east_x   $north_y  MY]
    set tile(u_port_w) [list 0.0       $south_y  MX]
    set tile(u_port_s) [list $east_x   $south_y  MX]
    set tile(u_switch) [list $switch_x $switch_y R0]

    # Top-level regions, as x and y ranges
    set tile(west_region)  [list 0.0 $switch_x [expr {$south_y + $port_h}] $north_y]
    set tile(east_region)  [list [expr {$switch_x + $switch_w}] $tile(width) \
                                 [expr {$south_y + $port_h}] $north_y]
    set tile(south_region) [list $port_w $east_x 0.0 $switch_y]
    set tile(north_region) [list $port_w $east_x [expr {$switch_y + $switch_h}] $tile(height)]
}

# ----------------------------------------------------------------------------
# Supply grid (um, from the die's lower left corner)
# ----------------------------------------------------------------------------
# Width, spacing, pitch and offset of each VDD and VSS pair. M7 crosses the
# partitions' M6 supply pins and keeps 5 um clear of the west and east edges,
# where the pins are. M8 and M9 carry the bumps' current and no signal, so
# they are as full as the kit allows: straps at the 2 um maximum width, 1 um
# apart. With 1.6 um straps every 8 um the top dropped 4.56% (run r15).
set tile(pdn,M7) {0.288 0.288 10.80 5.400}
set tile(pdn,M8) {2.000 1.000  6.00 2.000}
set tile(pdn,M9) {2.000 1.000  6.00 2.000}

# Bumps on a 28 um checkerboard of VDD and VSS, centred on the tile, so each
# rail's bumps are 39.6 um apart. Each pad is 16 um square.
set tile(bump_pitch) 28.0
set tile(bump_pad)   16.0

proc bump_sites {} {
    global tile
    set sites {}
    foreach axis {width height} {
        set count($axis)  [expr {int(floor(($tile($axis) - $tile(bump_pad)) / $tile(bump_pitch))) + 1}]
        set margin($axis) [expr {($tile($axis) - ($count($axis) - 1) * $tile(bump_pitch)) / 2}]
    }
    for {set i 0} {$i < $count(width)} {incr i} {
        for {set j 0} {$j < $count(height)} {incr j} {
            set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
            lappend sites [list $net \
                [expr {$margin(width) + $i * $tile(bump_pitch)}] \
                [expr {$margin(height) + $j * $tile(bump_pitch)}]]
        }
    }
    return $sites
}

# M7 tracks on a straps' column are no pin slots
proc under_m7_strap {x} {
    global tile
    lassign $tile(pdn,M7) width spacing pitch offset
    set span  [expr {2 * $width + $spacing + 0.128}]
    set phase [expr {fmod($x - $offset + 0.064 + 1000 * $pitch, $pitch)}]
    return [expr {$phase < $span}]
}

# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
if {[info exists argv0] && [file tail $argv0] eq "tile.tcl"} {
    lassign $argv what port_lef switch_lef
    tile_layout [lef_size $port_lef router_port] [lef_size $switch_lef router_switch]
    switch $what {
        die  { puts [format "0 0 %.3f %.3f" $tile(width) $tile(height)] }
        core { puts [format "0 0.27 %.3f %.3f" $tile(width) [expr {$tile(height) - 0.27}]] }
    }
}
