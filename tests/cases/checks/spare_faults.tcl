# One fault in the spares of CHECK_DB, written as CASE_DB: SPARE_FAULT is
# removed, group, output, clock, ring_clk or revision.
source flow/settings.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set fault $::env(SPARE_FAULT)

# odb changes no connection of a dont_touch cell or net
proc loosen {args} {
  foreach object $args {
    $object setDoNotTouch 0
  }
}

proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e30
  foreach candidate $candidates {
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

switch $fault {
  removed {
    set inst [$block findInst spare_r1c4_nand1]
    loosen $inst [$block findNet spare_r1c4_tie]
    odb::dbInst_destroy $inst
    [$block findNet spare_r1c4_tie] setDoNotTouch 1
  }
  group {
    set tie [$block findNet spare_walk1_tie]
    loosen $tie
    foreach inst [$block getInsts] {
      if {[string match spare_walk1_* [$inst getName]]} {
        loosen $inst
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $tie
  }
  output {
    # the spare inverter takes over an input of the nearest logic cell
    set spare [$block findInst spare_r0c3_inv0]
    set gates {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$inst getPlacementStatus] eq "PLACED" && ![$master isSequential] && ![$master isBlock]
          && [$inst findITerm A] ne "NULL" && ![string match spare_* [$inst getName]]} {
        lappend gates $inst
      }
    }
    set load [[nearest $spare $gates] findITerm A]
    loosen $spare
    set net [odb::dbNet_create $block spare_fault_output]
    $load disconnect
    $load connect $net
    [$spare findITerm Y] connect $net
    $spare setDoNotTouch 1
    puts "[[$load getInst] getName]/A now on spare_r0c3_inv0/Y"
  }
  clock {
    # a gated leaf: the output of the nearest clock gate
    set spare [$block findInst spare_r1c2_flop0]
    set gates {}
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
      }
    }
    set gate [nearest $spare $gates]
    loosen $spare
    [$spare findITerm CLK] disconnect
    [$spare findITerm CLK] connect [[$gate findITerm GCLK] getNet]
    $spare setDoNotTouch 1
    puts "spare_r1c2_flop0/CLK now behind [$gate getName]"
  }
  ring_clk {
    # the clk net of the neighbouring ring group's flop
    set spare [$block findInst spare_ring_clk_flop0]
    set net [[[$block findInst spare_ring_flop0] findITerm CLK] getNet]
    loosen $spare
    [$spare findITerm CLK] disconnect
    [$spare findITerm CLK] connect $net
    $spare setDoNotTouch 1
    puts "spare_ring_clk_flop0/CLK now on [$net getName]"
  }
  revision {
    # the first revision bit's load pin tied to the supply of its value
    set tie ""
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[string match TIE* [[$inst getMaster] getName]] && [string match $revision_tie_cells $name]} {
        set tie $inst
        break
      }
    }
    if {$tie eq ""} {
      puts "N/A  revision case: no revision tie cell in $::env(CHECK_DB) to replace"
      exit 2
    }
    set output [lindex [lmap iterm [$tie getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set supply [$block findNet [expr {[string match TIEHI* [[$tie getMaster] getName]] ? "VDD" : "VSS"}]]
    set loads [lmap iterm [[$output getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    loosen $tie
    foreach load $loads {
      loosen [$load getInst]
      $load disconnect
      $load connect $supply
    }
    puts "[$tie getName] removed, [llength $loads] load pins on [$supply getName]"
    odb::dbInst_destroy $tie
  }
  default {
    error "unknown spare fault $fault"
  }
}

write_db $::env(CASE_DB)
