# One fault in the clk tree of CHECK_DB, written as CASE_DB: CLOCK_FAULT is
# unread, inverted, late, early or unclocked.
source flow/settings.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set fault $::env(CLOCK_FAULT)
set root [[$block findBTerm clk] getNet]

# odb changes no connection of a dont_touch cell or net
proc loosen {args} {
  foreach object $args {
    $object setDoNotTouch 0
  }
}

proc place_at {inst anchor} {
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# first flop of the tree, found through its buffers and inverters
set nets [list $root]
set flop ""
while {$flop eq "" && [llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      } elseif {$flop eq "" && [$master isSequential] && ![string match ICG* [$master getName]]
                && [[$iterm getMTerm] getName] eq "CLK" && ![string match spare_* [$inst getName]]} {
        set flop $inst
      }
    }
  }
  set nets $next
}
if {$flop eq ""} {
  puts "clock_faults: no flop found behind the clk port in $::env(CHECK_DB)"
  exit 1
}
set clock_pin [$flop findITerm CLK]
set leaf [$clock_pin getNet]

switch $fault {
  unread {
    # an inverter before one flop leaves its pin no rising arrival from clk ^
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] clock_fault_inverter]
    set net [odb::dbNet_create $block clock_fault_inverted]
    loosen $flop $leaf
    $clock_pin disconnect
    [$inverter findITerm A] connect $leaf
    [$inverter findITerm Y] connect $net
    $clock_pin connect $net
    place_at $inverter $flop
    puts "clock_faults: [$flop getName]/CLK behind clock_fault_inverter"
  }
  inverted {
    # an inverter between the port and the tree leaves no sink a rising arrival
    set loads [$root getITerms]
    set inverter [odb::dbInst_create $block [$db findMaster INVx4_ASAP7_75t_R] clock_fault_inverter]
    set net [odb::dbNet_create $block clock_fault_inverted]
    loosen $root
    [$inverter findITerm A] connect $root
    [$inverter findITerm Y] connect $net
    place_at $inverter [[lindex $loads 0] getInst]
    foreach load $loads {
      loosen [$load getInst]
      $load disconnect
      $load connect $net
    }
    puts "clock_faults: [llength $loads] loads of clk behind clock_fault_inverter"
  }
  late {
    # a chain of buffers between the port and the tree delays every sink alike
    set loads [$root getITerms]
    set driver $root
    loosen $root
    for {set index 0} {$index < 12} {incr index} {
      set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] clock_fault_buffer$index]
      set net [odb::dbNet_create $block clock_fault_chain$index]
      [$buffer findITerm A] connect $driver
      [$buffer findITerm Y] connect $net
      place_at $buffer [[lindex $loads 0] getInst]
      set driver $net
    }
    foreach load $loads {
      loosen [$load getInst]
      $load disconnect
      $load connect $driver
    }
    puts "clock_faults: [llength $loads] loads of clk behind 12 buffers"
  }
  early {
    # One flop goes on the port net, ahead of the whole tree. It is moved
    # beside the port because a long port net fails the slew item as well.
    set port [lindex [[$block findBTerm clk] getBPins] 0]
    loosen $flop $leaf $root
    $clock_pin disconnect
    $clock_pin connect $root
    $flop setLocation [[$port getBBox] xMin] [[$port getBBox] yMin]
    puts "clock_faults: [$flop getName]/CLK on the clk port net, beside the port"
  }
  unclocked {
    # one flop's clock pin on a net that nothing drives, so no clock reaches it
    set net [odb::dbNet_create $block clock_fault_floating]
    loosen $flop $leaf
    $clock_pin disconnect
    $clock_pin connect $net
    puts "clock_faults: [$flop getName]/CLK on clock_fault_floating, which nothing drives"
  }
  default {
    puts "clock_faults: no fault named $fault"
    exit 1
  }
}

write_db $::env(CASE_DB)
