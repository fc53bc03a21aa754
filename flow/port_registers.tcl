# ------------------------------------------------------------------------------
# port_registers.tcl : SRAM port registers beside their pads
# ------------------------------------------------------------------------------
# Global placement pulls the external SRAM port's registers towards the logic
# that feeds them, up to 3 mm from their pads, while the port leaves about
# 1.5 ns between a register and its pad. Each output register, the gates
# between it and the pad that serve that pad alone, and each capture register
# of sram_dq are moved to the row point nearest the pad's pin, ahead of the
# scan stitch, which then orders them where they stand. A register's other
# loads then take the long wire, inside a full clock cycle.

set port_patterns {sram_addr* sram_dq* sram_bw_n* sram_ce_n sram_we_n sram_oe_n}
set block         [ord::get_db_block]

proc is_register {inst} {
    return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Cells from a pad's input back to the registers that serve it alone
proc cells_behind {net depth} {
    if {$depth == 0 || $net eq "NULL"} {
        return {}
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} {
        return {}
    }
    if {[is_register $driver]} {
        return [list $driver]
    }
    if {[llength [signal_loads $net]] != 1} {
        return {}
    }
    set cells [list $driver]
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set cells [concat $cells [cells_behind [$iterm getNet] [expr {$depth - 1}]]]
        }
    }
    return $cells
}

# ------------------------------------------------------------------------------
# Moves
# ------------------------------------------------------------------------------
set moved_registers 0
set moved_gates     0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set served 0
    foreach pattern $port_patterns {
        if {[string match $pattern $port]} { set served 1 }
    }
    if {!$served} {
        continue
    }
    set pad [port_pad_inst $port]
    foreach pin {c2p c2p_en p2c} {
        set iterm [$pad findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lassign [nearest_row_point $x $y] row_x row_y
        if {$pin eq "p2c"} {
            set cells {}
            foreach load [signal_loads [$iterm getNet]] {
                if {[is_register [$load getInst]] && [[$load getMTerm] getName] eq "D"} {
                    lappend cells [$load getInst]
                }
            }
        } else {
            set cells [cells_behind [$iterm getNet] 4]
        }
        foreach cell $cells {
            if {[$cell isFixed]} {
                continue
            }
            $cell setLocation $row_x $row_y
            if {[is_register $cell]} { incr moved_registers } else { incr moved_gates }
        }
    }
}
puts "port registers: $moved_registers registers and $moved_gates gates moved beside their pads"
if {$moved_registers == 0} {
    error "port registers: no register of the SRAM port was found"
}
