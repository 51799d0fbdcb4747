# Holding routed nets still while an ECO routes its own nets (flow/top/eco.tcl)

# Encoded wire of a net, opcode and operand by operand
proc wire_signature {wire} {
    set length [$wire length]
    set signature {}
    for {set i 0} {$i < $length} {incr i} {
        lappend signature [$wire getOpcode $i] [$wire getData $i]
    }
    return $signature
}

# Pins of a net, sorted
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# The detailed router rips up and rewrites every regular net it finds, whatever its wire
# type or dont_touch, and destroys the wire of every net with one when it writes back. It
# leaves special nets alone and reads their special wires as fixed shapes. So a held net
# becomes special, with a copy of its wire as special wires, and its own wire is detached
# until release_net.
# Its guides go too, since the router reads a special net's guides as unconnected
# (DRT-0218). Its pins lose their preferred access points for good: the router's pin
# access skips the pins of special nets and then crashes writing back the stale ones
# (free() in dbITerm::setAccessPoint).
proc hold_net {net} {
    set guides {}
    foreach guide [$net getGuides] {
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    foreach iterm [$net getITerms] {
        $iterm clearPrefAccessPoints
    }

    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
            } else {
                # Truncated ends, so that the router's path covers exactly the shape
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] STRIPE
            }
        }
    }
    $wire detach
    $net setSpecial
    return [list $wire $guides]
}

proc release_net {net held} {
    lassign $held wire guides
    $net destroySWires
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
        lassign $guide layer via_layer box congested jumper term
        set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $copy setIsJumper $jumper
        $copy setIsConnectedToTerm $term
    }
}

# Violations of a detailed-route report, each as its source nets and box in DBU
proc route_violations {report dbu} {
    set channel [open $report]
    set violations {}
    set sources {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {srcs:\s*(.*)$} $line -> text]} {
            set sources {}
            foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
                lappend sources $name
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} \
                $line -> x0 y0 x1 y1]} {
            set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
            lappend violations [list $sources $box]
        }
    }
    close $channel
    return $violations
}
