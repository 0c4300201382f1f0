# Wire shapes and encoder operations

# The four deltas of the RECT opcode at raw index idx (opcode 14, then three operands of opcode 11)
proc rect_deltas {wire idx} {
    if {([$wire getOpcode $idx] & 0x1f) != 14} {
        error "rect_deltas: opcode at $idx is not RECT"
    }
    set deltas {}
    for {set k 0} {$k < 4} {incr k} {
        if {$k > 0 && ([$wire getOpcode [expr {$idx + $k}]] & 0x1f) != 11} {
            error "rect_deltas: opcode at [expr {$idx + $k}] is not an operand"
        }
        lappend deltas [$wire getData [expr {$idx + $k}]]
    }
    return $deltas
}

# The segment that ends at raw index idx, by odb's own geometry
proc segment_shape {wire idx} {
    set shape [$wire getShape $idx]
    return [list seg [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

# The shapes of a wire, as odb's wire shape iterator gives them: segments and colinear squares by dbWire getShape
# (the installed odb's own geometry), vias by their origin, and patches (RECT, which dbWire getShape does not
# decode) as the previous point plus the deltas on the current layer.
# Returns a list of {seg LAYER x1 y1 x2 y2}, {via VIA_OBJECT tech|block x y} and {rect LAYER x1 y1 x2 y2}.
# The decoder's opcodes (dbWireDecoder::OpCode) are 0 PATH, 1 JUNCTION, 2 SHORT, 3 VWIRE, 4 POINT, 5 POINT_EXT,
# 6 VIA, 7 TECH_VIA, 8 RECT, 9 ITERM, 10 BTERM, 11 RULE and 12 END_DECODE.
proc wire_shapes {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set shapes {}
    set point_count 0
    set has_prev_ext 0
    set prev_x 0
    set prev_y 0
    # junction id -> {x y}
    array set junction {}
    while {1} {
        set op [$decoder next]
        switch -- $op {
            0 - 2 - 3 {
                set point_count 0
                set has_prev_ext 0
            }
            1 {
                set jid [$decoder getJunctionValue]
                if {![info exists junction($jid)]} {
                    error "wire_shapes: junction $jid without a point"
                }
                lassign $junction($jid) prev_x prev_y
                set point_count 0
                set has_prev_ext 0
            }
            4 - 5 {
                if {$op == 4} {
                    lassign [$decoder getPoint] x y
                    set ext ""
                } else {
                    lassign [$decoder getPoint_ext] x y ext
                }
                set jid [$decoder getJunctionId]
                set junction($jid) [list $x $y]
                if {$point_count == 0} {
                    incr point_count
                    set has_prev_ext [expr {$op == 5}]
                } elseif {$x == $prev_x && $y == $prev_y} {
                    # colinear point
                    incr point_count
                    if {$op == 5} {
                        set has_prev_ext 1
                    } elseif {$has_prev_ext} {
                        set has_prev_ext 0
                    } elseif {$point_count > 1} {
                        lappend shapes [segment_shape $wire $jid]
                    }
                } else {
                    incr point_count
                    lappend shapes [segment_shape $wire $jid]
                    set has_prev_ext [expr {$op == 5}]
                }
                set prev_x $x
                set prev_y $y
            }
            6 - 7 {
                set jid [$decoder getJunctionId]
                set junction($jid) [list $prev_x $prev_y]
                if {$op == 6} {
                    lappend shapes [list via [$decoder getVia] block $prev_x $prev_y]
                } else {
                    lappend shapes [list via [$decoder getTechVia] tech $prev_x $prev_y]
                }
                set has_prev_ext 0
            }
            8 {
                # the decoder's junction id of a RECT is its own index; its deltas follow it in the raw data
                set jid [$decoder getJunctionId]
                lassign [rect_deltas $wire $jid] dx1 dy1 dx2 dy2
                set layer [[$decoder getLayer] getName]
                lappend shapes [list rect $layer [expr {$prev_x + min($dx1, $dx2)}] [expr {$prev_y + min($dy1, $dy2)}] \
                    [expr {$prev_x + max($dx1, $dx2)}] [expr {$prev_y + max($dy1, $dy2)}]]
            }
            9 - 10 - 11 {
            }
            12 {
                break
            }
            default {
                error "wire_shapes: unknown opcode $op"
            }
        }
    }
    rename $decoder ""
    return $shapes
}

# A wire as a list of operations that encode_wire can replay in another database: names, not objects
proc wire_ops {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    while {1} {
        set op [$decoder next]
        set jid [$decoder getJunctionId]
        switch -- $op {
            0 {
                lappend ops [list PATH [[$decoder getLayer] getName] [$decoder getWireType]]
            }
            1 {
                lappend ops [list JUNCTION [$decoder getJunctionValue] [$decoder getWireType]]
            }
            2 - 3 {
                error "wire_ops: SHORT and VWIRE paths are not handled"
            }
            4 {
                lappend ops [list POINT $jid {*}[$decoder getPoint]]
            }
            5 {
                lappend ops [list POINT_EXT $jid {*}[$decoder getPoint_ext]]
            }
            6 {
                lappend ops [list VIA $jid [[$decoder getVia] getName]]
            }
            7 {
                lappend ops [list TECH_VIA $jid [[$decoder getTechVia] getName]]
            }
            8 {
                lappend ops [list RECT {*}[rect_deltas $wire $jid]]
            }
            9 {
                set iterm [$decoder getITerm]
                lappend ops [list ITERM [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
            10 {
                lappend ops [list BTERM [[$decoder getBTerm] getName]]
            }
            11 {
                error "wire_ops: non-default rules are not handled"
            }
            12 {
                break
            }
            default {
                error "wire_ops: unknown opcode $op"
            }
        }
    }
    rename $decoder ""
    return $ops
}

# Write the operations of wire_ops into a new wire of net, in the current database
proc encode_wire {net ops} {
    set block [$net getBlock]
    set tech [[$block getDb] getTech]
    if {[$net getWire] ne "NULL"} {
        error "encode_wire: net [$net getName] has a wire"
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    array set new_jid {}
    set after_junction 0
    foreach op $ops {
        if {$after_junction && [lindex $op 0] ne "POINT"} {
            error "encode_wire: [lindex $op 0] after a junction"
        }
        switch -- [lindex $op 0] {
            PATH {
                lassign $op - layer type
                $encoder newPath [$tech findLayer $layer] $type
            }
            JUNCTION {
                lassign $op - jid type
                $encoder newPath $new_jid($jid) $type
                # newPath at a junction writes the junction's point itself, which the decoder gives as a POINT
                set after_junction 1
                continue
            }
            POINT {
                lassign $op - jid x y
                if {$after_junction} {
                    set after_junction 0
                    continue
                }
                set new_jid($jid) [$encoder addPoint $x $y]
            }
            POINT_EXT {
                lassign $op - jid x y ext
                set new_jid($jid) [$encoder addPoint $x $y $ext]
            }
            VIA {
                lassign $op - jid name
                set via [$block findVia $name]
                if {$via eq "NULL"} {
                    error "encode_wire: block via $name not found"
                }
                set new_jid($jid) [$encoder addVia $via]
            }
            TECH_VIA {
                lassign $op - jid name
                set via [$tech findVia $name]
                if {$via eq "NULL"} {
                    error "encode_wire: tech via $name not found"
                }
                set new_jid($jid) [$encoder addTechVia $via]
            }
            RECT {
                lassign $op - dx1 dy1 dx2 dy2
                $encoder addRect $dx1 $dy1 $dx2 $dy2
            }
            ITERM {
                lassign $op - inst mterm
                $encoder addITerm [[$block findInst $inst] findITerm $mterm]
            }
            BTERM {
                lassign $op - name
                $encoder addBTerm [$block findBTerm $name]
            }
        }
    }
    $encoder end
    rename $encoder ""
    return $wire
}
