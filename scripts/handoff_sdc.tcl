# Run in openroad by scripts/handoff_sdc.py and scripts/sdc_check.py, one session for each level, mode and corner.
# HANDOFF_ACTION is write (resolve the project's SDC and write it back) or time (report the worst slack of each
# group under the SDC given).

proc emit {args} { puts [join [concat HANDOFF $args] \t] }
proc ps {seconds} { format %.4f [expr {$seconds * 1e12}] }

# The SPEF names hierarchy with '|', the database with '/'.
proc read_parasitics {spef} {
  set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

proc worst_of {side group} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 10000000 -endpoint_path_count 1] {
    set clock [$end target_clk]
    set key [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
    set slack [$end slack]
    if {![dict exists $found $key] || $slack < [dict get $found $key]} { dict set found $key $slack }
  }
  return $found
}

if {[catch {

set action $::env(HANDOFF_ACTION)
emit start $action $::env(HANDOFF_LEVEL) $::env(HANDOFF_MODE) $::env(HANDOFF_CORNER)

# LIBRARIES AND LAYOUT
# As sign-off: the kit first, which sets the session's units to ps and fF, then the macros' Liberty and the
# routed database, so that the tile and the SRAMs are blocks and their clock pins count as no register.
suppress_message STA 1212
foreach file $::env(HANDOFF_LIBERTY) { read_liberty $file }
read_db $::env(HANDOFF_ODB)
read_parasitics $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The SDC is read from the checkout's root, as sign-off reads it. The SPEF is read again afterwards, because
# once an SDC has asked for the clock arrival the timer keeps the nets' reduced models, which a later set_load
# does not reach.
set here [pwd]
if {$action eq "time" && [info commands at_mean_arrival] ne ""} { error "at_mean_arrival is defined before the SDC" }
set ::clock_tree_built 1
cd $::env(HANDOFF_ROOT)
source $::env(HANDOFF_SDC)
cd $here
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $::env(HANDOFF_SPEF)
emit budget_procedure [expr {[info commands at_mean_arrival] ne ""}]

if {$action eq "write"} {

  # WRITE
  write_sdc -no_timestamp -digits 6 $::env(HANDOFF_OUT)
  emit written $::env(HANDOFF_OUT)

} else {

  # PORT GROUPS
  # Every path from an input or to an output falls into one of three groups, the rest into the clock groups
  # of their capture clock. A group that is more specific wins, so in2out takes the feedthroughs.
  group_path -name in2out -from [all_inputs] -to [all_outputs]
  group_path -name in2reg -from [all_inputs]
  group_path -name reg2out -to [all_outputs]

  # WORST SLACK
  foreach side {max min} {
    foreach group [sta::path_group_names] {
      dict for {clock slack} [worst_of $side $group] { emit slack $side $group $clock [ps $slack] }
    }
  }
}

} message]} {
  puts "Error: $message"
  exit 1
}

emit end
exit 0
