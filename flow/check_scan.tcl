source flow/load.tcl
set database $flow_build/stitch.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
read_db $database
set ::env(TRC_MODE) shift
read_sdc constraints/trc_chip.sdc
set block [ord::get_db_block]
set failures 0

proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name $detail"
  } else {
    puts "FAIL $name $detail"
    incr failures
  }
}

# Driver of a net, looking through buffers and delay cells.
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate|dlyb)} [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# DOMAINS
set chain_plan {
  core_clk {0 1 2 3 4 5 6 7 8}
  probe_clk {9 10}
  rd_clk {11}
}
set domain_of {}
foreach clock [dict keys $chain_plan] {
  foreach cell [all_registers -clock $clock -cells] {
    if {[string match sg13g2_sdfrb* [get_property $cell ref_name]]} {
      dict set domain_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
  }
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrb* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

# SCAN ENABLE
set enable_misses 0
foreach inst $scan_flops {
  set net [[$inst findITerm SCE] getNet]
  set driver [expr {$net eq "NULL" ? "" : [source_of $net]}]
  if {$driver eq "" || [[$driver getInst] getName] ne "u_pad_scan_en"} {
    incr enable_misses
  }
}
verdict scan_enable [expr {$enable_misses == 0}] "$enable_misses of [llength $scan_flops] flops miss the scan_en pad"

# CHAINS
# Each chain is traced back from its output mux to its probe_data pad.
set traced {}
set lengths {}
foreach {clock numbers} $chain_plan {
  foreach k $numbers {
    set mux [$block findInst scan_output_mux_$k]
    if {$mux eq "NULL"} {
      verdict chain_$k 0 "no output mux"
      continue
    }
    set output [source_of [[$mux findITerm X] getNet]]
    set problem ""
    if {$output eq "" || [[$output getInst] getName] ne "scan_output_mux_$k"} {
      set problem "rd_data_pad\[$k\] is not driven by its mux"
    }
    set driver [source_of [[$mux findITerm A1] getNet]]
    set length 0
    set last 1
    while {$problem eq ""} {
      if {$driver eq ""} {
        set problem "breaks after $length flops"
        break
      }
      set inst [$driver getInst]
      set name [$inst getName]
      if {$name eq "u_pad_probe_data_$k"} {
        break
      }
      if {![string match sg13g2_sdfrb* [[$inst getMaster] getName]]} {
        set problem "passes through $name"
        break
      }
      if {[dict exists $traced $name]} {
        set problem "meets $name twice"
        break
      }
      dict set traced $name $k
      if {![dict exists $domain_of $name] || [dict get $domain_of $name] ne $clock} {
        set problem "leaves $clock at $name"
        break
      }
      if {$last && [regexp {sync_stage1|_reset_sync\.first_stage} $name]} {
        set problem "ends on the synchronizer first stage $name"
        break
      }
      set last 0
      incr length
      set driver [source_of [[$inst findITerm SCD] getNet]]
    }
    verdict chain_$k [expr {$problem eq ""}] "$clock, $length flops $problem"
    dict lappend lengths $clock $length
  }
}

verdict coverage [expr {[dict size $traced] == [llength $scan_flops]}] \
  "[dict size $traced] of [llength $scan_flops] scan flops in chains"
dict for {clock list} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list]}]
  verdict balance_$clock [expr {$spread <= 2}] "chain lengths $list"
}

if {$failures > 0} {
  puts "$failures scan checks failed"
  exit 1
}
