# SRAM pin register check

# A register with an asynchronous reset that drives an SRAM pin can change the
# pin just before the SRAM's clock edge when a reset arrives, and so corrupt a
# word that the reset must keep. Every SRAM input but the clocks must come from
# a register without reset, through buffers only, or from a tie cell. The same
# holds one register further back: a register that an unsynchronized reset
# clears moves the pin registers' D inputs at any moment, and each pin
# register then settles on its own (a write to a mixed address).
set odb $::env(CHECK_ODB)
puts "check_sram_pins: $odb"
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_db $odb
set block [ord::get_db_block]

proc is_passing {master} {
  return [regexp {__(buf|clkbuf|inv|clkinv|dlygate\w*|dlymetal\w*)_\d+$} [$master getName]]
}

# Plant a fault for the self-test: hang csb0 of the first SRAM on a reset register
set fault [expr {[info exists ::env(SRAM_PIN_FAULT)] ? $::env(SRAM_PIN_FAULT) : ""}]
if {$fault ne "" && $fault ne "reset"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm RESET_B] ne "NULL"} {
      set q [$inst findITerm Q]
      break
    }
  }
  foreach inst [$block getInsts] {
    if {[string match sky130_sram_* [[$inst getMaster] getName]]} {
      set pin [$inst findITerm csb0]
      $pin disconnect
      $pin connect [$q getNet]
      puts "check_sram_pins: fault planted, [$inst getName]/csb0 on [[$q getInst] getName]"
      break
    }
  }
}

set checked 0
set srams 0
set problems {}
set pin_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sky130_sram_* [$master getName]]} {
    continue
  }
  incr srams
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [string match clk* $name]} {
      continue
    }
    incr checked

    # Walk back through buffers and inverters to the source
    set net [$iterm getNet]
    set source ""
    while {$net ne "NULL" && $source eq ""} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} {
        set source "no driver"
        break
      }
      set driving [$driver getInst]
      if {[is_passing [$driving getMaster]]} {
        set net "NULL"
        foreach input [$driving getITerms] {
          if {[$input isInputSignal]} {
            set net [$input getNet]
          }
        }
      } else {
        set source $driving
      }
    }

    # Judge the source
    set label "[$inst getName]/$name"
    if {$source eq "" || $source eq "no driver"} {
      lappend problems "$label has no driver"
    } elseif {[string match *__conb_* [[$source getMaster] getName]]} {
      continue
    } elseif {[$source isBlock]} {
      lappend problems "$label comes from macro [$source getName]"
    } elseif {[[$source getMaster] findMTerm CLK] eq "NULL"} {
      lappend problems "$label comes from logic ([$source getName], [[$source getMaster] getName])"
    } elseif {[[$source getMaster] findMTerm RESET_B] ne "NULL" || [[$source getMaster] findMTerm SET_B] ne "NULL"} {
      lappend problems "$label comes from a register with reset ([$source getName])"
    } elseif {![dict exists $pin_registers [$source getName]]} {
      dict set pin_registers [$source getName] $label
    }
  }
}
puts "check_sram_pins: $checked input pins of $srams SRAMs traced"

# Plant a fault for the self-test: clear a request in front of csb0 of the first SRAM from the core reset pin
proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL" || [$master findMTerm GATE_N] ne "NULL"}]
}

if {$fault eq "reset"} {
  set planted ""
  dict for {name label} $pin_registers {
    if {![string match */csb0 $label]} {
      continue
    }
    set queue [list [[[$block findInst $name] findITerm D] getNet]]
    set seen {}
    while {[llength $queue] > 0 && $planted eq ""} {
      set queue [lassign $queue net]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        if {[sequential $inst]} {
          set reset [$inst findITerm RESET_B]
          if {$reset ne "NULL"} {
            $reset disconnect
            $reset connect [[$block findBTerm core_rst_n] getNet]
            set planted "[$inst getName]/RESET_B"
          }
        } else {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
              lappend queue [$input getNet]
            }
          }
        }
      }
    }
    break
  }
  if {$planted eq ""} {
    puts "check_sram_pins: FAIL no request register found to plant the fault on"
    exit 1
  }
  puts "check_sram_pins: fault planted, $planted on core_rst_n"
}

# Follow the logic in front of each pin register in func mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Why a register's output may change at any moment of a reset: an
# asynchronous set or reset whose logic reaches a port, or a register that
# itself changes so, without a clock edge in between. Empty when it can't.
set verdicts {}
proc unsynchronized {inst} {
  global verdicts
  set name [$inst getName]
  if {[dict exists $verdicts $name]} {
    return [dict get $verdicts $name]
  }
  dict set verdicts $name ""
  set verdict ""
  foreach pin_name {RESET_B SET_B} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach start [get_fanin -to [get_pins "$name/$pin_name"] -flat -startpoints_only] {
      if {[$start is_top_level_port]} {
        set verdict "$pin_name from port [get_full_name $start]"
      } else {
        set driver [sta::sta_to_db_inst [get_cells -of_objects $start]]
        if {[unsynchronized $driver] ne ""} {
          set verdict "$pin_name from [$driver getName]"
        }
      }
      if {$verdict ne ""} {
        break
      }
    }
    if {$verdict ne ""} {
      break
    }
  }
  dict set verdicts $name $verdict
  return $verdict
}

set fronts {}
dict for {name label} $pin_registers {
  set inst [$block findInst $name]
  set data_pins {}
  foreach pin_name {D DE} {
    if {[$inst findITerm $pin_name] ne "NULL"} {
      lappend data_pins [get_pins "$name/$pin_name"]
    }
  }
  foreach start [get_fanin -to $data_pins -flat -startpoints_only] {
    if {[$start is_top_level_port]} {
      continue
    }
    set front [sta::sta_to_db_inst [get_cells -of_objects $start]]
    if {![sequential $front]} {
      continue
    }
    dict set fronts [$front getName] 1
    set why [unsynchronized $front]
    if {$why ne ""} {
      lappend problems "$label: pin register $name takes its input from [$front getName], cleared without a clock edge ($why)"
    }
  }
}
puts "check_sram_pins: [dict size $pin_registers] pin registers, [dict size $fronts] registers in front of them traced in func mode"
foreach problem [lrange $problems 0 19] {
  puts "    $problem"
}
# The top holds all six SRAMs: two alignment and four coefficient SRAMs
set expected [expr {[info exists ::env(CHECK_SRAMS)] ? $::env(CHECK_SRAMS) : 6}]
if {$srams != $expected || $checked == 0} {
  puts "check_sram_pins: FAIL $srams SRAMs found, not $expected"
  exit 1
}
if {[llength $problems] > 0} {
  puts "check_sram_pins: FAIL [llength $problems] pins"
  exit 1
}
puts "check_sram_pins: PASS"
