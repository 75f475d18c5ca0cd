# early clock taps for the SRAM macros
# The tree builder balances every macro clock pin against the registers, at the end of a chain of delay
# buffers of its own. We move each pin up that chain until it is clocked about 0.4 ns ahead of the
# registers that capture its read data, and remove the buffers left without a load. The macros' read
# path needs that setup, and the inputs gain hold.

set lead 0.4
if {[info exists ::env(MACRO_CLOCK_LEAD)]} {
    set lead $::env(MACRO_CLOCK_LEAD)
}
set tolerance 0.1
set max_fanout 8
set tap_buffer sg13g2_buf_4
set block [ord::get_db_block]
set start [clock milliseconds]

proc macro_tap_arrival {pin_name} {
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "macro clock tap: no clock arrival at $pin_name"
    }
    return $arrival
}

proc macro_tap_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc macro_tap_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Only the nets that a move touches are estimated again, since a full estimate takes 15 s here.
proc macro_tap_estimate {nets} {
    foreach net $nets {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
}

proc macro_tap_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set macro_pins [get_pins -quiet -hierarchical *u_macro/A_CLK]
if {[llength $macro_pins] == 0} {
    error "macro clock tap: no macro clock pins found"
}
estimate_parasitics -placement

set capture {}
set before {}
foreach pin $macro_pins {
    set pin_name [get_full_name $pin]
    set macro_name [file dirname $pin_name]

    # capture registers of the read data
    # Endpoints are collected first, because a later timing query frees the path ends.
    set endpoints {}
    set paths [find_timing_paths -from [get_pins $macro_name/A_DOUT*] -path_delay max \
        -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    set sum 0.0
    set count 0
    foreach endpoint $endpoints {
        set cell [get_cells -quiet -of_objects [get_pins $endpoint]]
        set clock_pin [lindex [get_pins -quiet -of_objects $cell -filter "is_clock"] 0]
        if {$clock_pin eq ""} {
            continue
        }
        set sum [expr {$sum + [macro_tap_arrival [get_full_name $clock_pin]]}]
        incr count
    }
    if {$count == 0} {
        error "macro clock tap: no capture registers found behind $macro_name"
    }
    dict set capture $pin_name [expr {$sum / $count}]
    dict set before $pin_name [macro_tap_arrival $pin_name]
}

# Pins that share a tapped net slow each other down, so the leads are measured again after each pass and
# the pins still late are moved further up.
set removed 0
set inserted {}
set pending [dict keys $capture]
foreach pass {1 2 3} {
    foreach pin_name $pending {
        set macro_name [file dirname $pin_name]
        set iterm [$block findITerm $pin_name]
        set original_net [$iterm getNet]
        set target [expr {[dict get $capture $pin_name] - $lead}]

        # candidate nets up the pin's own chain
        # A net's arrival is taken at its buffer load on the chain. The moved pin hangs on a longer wire and
        # arrives up to about 0.15 ns later than that, so the walk goes well past the target.
        # The chain buffer below a candidate goes once the pin has left, unless it drives other loads too.
        set candidates {}
        set net $original_net
        set dedicated 1
        while {1} {
            set driver [macro_tap_driver $net]
            if {$driver eq ""} {
                break
            }
            set driver_inst [$driver getInst]
            set input ""
            foreach driver_iterm [$driver_inst getITerms] {
                if {[$driver_iterm isInputSignal] && [$driver_iterm getNet] ne "NULL"} {
                    lappend input $driver_iterm
                }
            }
            if {[llength $input] != 1 || ![get_property [get_lib_cells -of_objects [$driver_inst getName]] is_buffer]} {
                break
            }
            set arrival [macro_tap_arrival [macro_tap_pin_name $input]]
            if {$arrival < $target - 3 * $tolerance} {
                break
            }
            set dedicated [expr {$dedicated && [macro_tap_loads $net] == 1}]
            set net [$input getNet]
            lappend candidates [list [expr {abs($arrival - $target)}] $net $arrival $dedicated]
        }
        set candidates [lsort -real -index 0 $candidates]

        # move the pin, nearest candidate first
        # With the trunk's longer stages a window of 0.1 ns can fall between two taps of the chain, so it
        # widens to 0.2 and 0.3 ns before the pin is given up.
        set placed 0
        foreach window {1 2 3} {
            set limit [expr {$window * $tolerance}]
            foreach candidate $candidates {
                lassign $candidate distance net arrival dedicated
                $iterm disconnect
                $iterm connect $net
                set buffer ""
                if {[macro_tap_loads $net] - $dedicated > $max_fanout} {
                    # The new buffer stands beside the macro's clock pin, so the long wire is the tree's. It is
                    # made in odb, because insert_buffer stops with EST-0104 on a pin moved this way.
                    lassign [$iterm getAvgXY] found x y
                    set buffer_name "[string map {. _} $macro_name]_clock_tap$pass"
                    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tap_buffer] $buffer_name]
                    set buffer_net [odb::dbNet_create $block ${buffer_name}_net]
                    $buffer_net setSigType CLOCK
                    $buffer setLocation $x $y
                    $buffer setPlacementStatus PLACED
                    $iterm disconnect
                    [$buffer findITerm A] connect $net
                    [$buffer findITerm X] connect $buffer_net
                    $iterm connect $buffer_net
                }
                if {$buffer ne ""} {
                    estimate_parasitics -placement
                } else {
                    macro_tap_estimate [list $net $original_net]
                }
                set after [macro_tap_arrival $pin_name]
                if {abs($after - $target) <= $limit} {
                    set placed 1
                    if {$buffer ne ""} {
                        lappend inserted $buffer_name
                    }
                    break
                }

                # out of the window, so the pin goes back
                if {$buffer ne ""} {
                    set buffer_net [$iterm getNet]
                    $iterm disconnect
                    odb::dbInst_destroy $buffer
                    odb::dbNet_destroy $buffer_net
                    $iterm connect $original_net
                    estimate_parasitics -placement
                } else {
                    $iterm disconnect
                    $iterm connect $original_net
                    macro_tap_estimate [list $net $original_net]
                }
            }

            if {$placed} {
                break
            }
        }
        # A pin that already leads its registers by more than the target stays where the tree put it.
        if {!$placed && [macro_tap_arrival $pin_name] <= $target + $tolerance} {
            puts [format "macro clock tap: %s kept at %.3f ns, %.2f ns ahead of its capture registers" \
                $pin_name [macro_tap_arrival $pin_name] [expr {[dict get $capture $pin_name] - [macro_tap_arrival $pin_name]}]]
            set placed 1
        }
        if {!$placed} {
            error [format "macro clock tap: %s cannot be tapped %.2f ns ahead of its capture registers (%.3f ns)" \
                $pin_name $lead [dict get $capture $pin_name]]
        }

        # chain buffers left without a load
        set net $original_net
        while {[macro_tap_loads $net] == 0} {
            set driver [macro_tap_driver $net]
            if {$driver eq ""} {
                break
            }
            set driver_inst [$driver getInst]
            set next ""
            foreach driver_iterm [$driver_inst getITerms] {
                if {[$driver_iterm isInputSignal] && [$driver_iterm getNet] ne "NULL"} {
                    set next [$driver_iterm getNet]
                }
            }
            odb::dbInst_destroy $driver_inst
            odb::dbNet_destroy $net
            incr removed
            if {$next eq ""} {
                break
            }
            set net $next
        }
    }

    estimate_parasitics -placement
    set pending {}
    dict for {pin_name mean} $capture {
        if {abs($mean - [macro_tap_arrival $pin_name] - $lead) > 3 * $tolerance} {
            lappend pending $pin_name
        }
    }
    if {[llength $pending] == 0} {
        break
    }
}
if {[llength $inserted] > 0} {
    detailed_placement
    estimate_parasitics -placement
}

# arrivals with the chains trimmed
puts [format "%-45s %9s %9s %9s %9s" "macro clock pin" "capture" "before" "after" "lead"]
dict for {pin_name mean} $capture {
    set after [macro_tap_arrival $pin_name]
    puts [format "%-45s %9.3f %9.3f %9.3f %9.3f" $pin_name $mean [dict get $before $pin_name] $after \
        [expr {$mean - $after}]]
}
foreach pin_name $pending {
    error [format "macro clock tap: %s leads its capture registers by %.3f ns after three passes" $pin_name \
        [expr {[dict get $capture $pin_name] - [macro_tap_arrival $pin_name]}]]
}
puts "macro clock tap: removed $removed chain buffers, inserted [llength $inserted]\
    in [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s"
