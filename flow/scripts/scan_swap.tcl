set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# The scan flop has two more pins than the plain one, so odb cannot swap the master in place. Each flop is
# made again under its own name, which keeps the register names for equivalence and crossing checks.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::report "Swapped $swapped flops for scan flops"

# LEFTOVER REGISTERS
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    utl::error FLW 101 "[$inst getName] ($master) has no scan twin"
  }
}

# CLOCK GATE TEST ENABLES
# Gates inferred in synthesis come with SE tied low. scan_en must open them, or the registers behind
# them would not shift.
set reconnected 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    $test_enable disconnect
  }
  $test_enable connect $scan_enable
  incr reconnected
}
utl::report "Tied $reconnected clock gate test enables to scan_en"

# UNUSED TIE CELLS
source $::env(TILE_SCRIPTS)/tile_util.tcl
remove_unused_tie_cells
