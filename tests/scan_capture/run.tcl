source [file join [file dirname [info script]] .. .. scripts simulation.tcl]

set test "scan capture"
set netlist [expr {$argc > 0 ? [lindex $argv 0] : "build/layout/final.v"}]
set pattern_file [expr {$argc > 1 ? [lindex $argv 1] : "build/patterns/hcs_chip.patterns"}]
set wanted [expr {$argc > 2 ? [lindex $argv 2] : 8}]
set work_dir [expr {$argc > 3 ? [lindex $argv 3] : "build/tests/scan_capture"}]
# The counts are of the ordinary patterns (capture, reset, cs_reset or the chain test's shift) and
# of the memory patterns after them, each a number or all.
set memory_wanted [expr {$argc > 4 ? [lindex $argv 4] : 0}]
set chain_count 8
set limit_s 1800
set max_steps 262144

set command [simulator_command $test]
set models [kit_models $test 1]
require_file $test $netlist
require_file $test $pattern_file
foreach count [list $wanted $memory_wanted] {
  if {$count ne "all" && (![string is integer -strict $count] || $count < 0)} {
    verdict_fail $test "pattern count $count is neither a number nor all"
  }
}
if {$wanted eq "0" && $memory_wanted eq "0"} {
  verdict_fail $test "no pattern asked for"
}

# PATTERN FILE
# Every line must be known; a pattern is kept only once its end line is read. Version 2 adds the
# memory patterns, which all follow the ordinary ones, and the memory BIST that comes before them.
set file [open $pattern_file r]
set lines [split [read $file] \n]
close $file

set version 0
set memory_init ""
set holds [dict create]
set inputs {}
set outputs {}
set chains [dict create]
set cell_names [dict create]
set cells 0
set patterns {}
set memory_patterns {}
set current {}
set line_number 0
foreach line $lines {
  incr line_number
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line " "]
  set key [lindex $fields 0]
  set where "$pattern_file:$line_number"
  if {$version == 0} {
    if {![regexp {^format hcs-scan-patterns ([12])$} $line - version]} {
      verdict_fail $test "$where: not a pattern file of format hcs-scan-patterns 1 or 2"
    }
    continue
  }
  if {[dict size $current] == 0} {
    switch -- $key {
      design - netlist {}
      memory-init {
        if {$version < 2 || $line ne "memory-init bist" || [llength $patterns] > 0} {
          verdict_fail $test "$where: unparsed line"
        }
        set memory_init bist
      }
      hold {
        if {[llength $fields] != 3} { verdict_fail $test "$where: unparsed line" }
        dict set holds [lindex $fields 1] [lindex $fields 2]
      }
      inputs - outputs {
        set names [lrange $fields 2 end]
        if {[llength $names] != [lindex $fields 1]} { verdict_fail $test "$where: count differs from the names" }
        set $key $names
      }
      chain {
        lassign $fields - chain scan_in scan_out length
        if {[llength $fields] != 5 || ![string is integer -strict $length]} { verdict_fail $test "$where: unparsed line" }
        dict set chains $chain [list $scan_in $scan_out $length]
      }
      cell {
        lassign $fields - chain position instance
        if {[llength $fields] != 4} { verdict_fail $test "$where: unparsed line" }
        dict set cell_names $chain $position $instance
        incr cells
      }
      pattern {
        lassign $fields - number kind edges
        if {$kind eq "memory"} {
          if {$version < 2 || [llength $fields] != 4 || ![string is integer -strict $edges] || $edges < 2} {
            verdict_fail $test "$where: unparsed line"
          }
        } elseif {[llength $fields] != 3 || $kind ni {capture reset cs_reset shift}} {
          verdict_fail $test "$where: unparsed line"
        } elseif {[llength $memory_patterns] > 0} {
          verdict_fail $test "$where: pattern $number ($kind) follows a memory pattern"
        }
        if {$number ne [expr {[llength $patterns] + [llength $memory_patterns]}]} {
          verdict_fail $test "$where: pattern $number out of order"
        }
        set current [dict create number $number kind $kind edges 1 load {} unload {}]
        if {$kind eq "memory"} { dict set current edges $edges }
      }
      default { verdict_fail $test "$where: unparsed line" }
    }
    continue
  }
  switch -- $key {
    load - unload {
      lassign $fields - chain bits
      if {[llength $fields] != 3 || ![dict exists $chains $chain] ||
          [string length $bits] != [lindex [dict get $chains $chain] 2] || ![regexp {^[01X]*$} $bits]} {
        verdict_fail $test "$where: unparsed line"
      }
      dict set current $key $chain $bits
    }
    inputs - outputs {
      set bits [lindex $fields 1]
      if {[llength $fields] != 2 || [string length $bits] != [llength [set $key]] || ![regexp {^[01X]*$} $bits]} {
        verdict_fail $test "$where: unparsed line"
      }
      dict set current $key $bits
    }
    end {
      if {[dict size [dict get $current load]] != $chain_count || [dict size [dict get $current unload]] != $chain_count ||
          ![dict exists $current inputs] || ![dict exists $current outputs]} {
        verdict_fail $test "$where: pattern [dict get $current number] is incomplete"
      }
      if {[dict get $current kind] eq "memory"} {
        lappend memory_patterns $current
      } else {
        lappend patterns $current
      }
      set current {}
    }
    default { verdict_fail $test "$where: unparsed line" }
  }
}
if {$version == 0} { verdict_fail $test "$pattern_file has no format line" }
if {[dict size $current] != 0} { verdict_fail $test "$pattern_file: the last pattern has no end" }
if {[llength $memory_patterns] > 0 && $memory_init ne "bist"} {
  verdict_fail $test "$pattern_file holds memory patterns but no memory-init line"
}
foreach {count list what} [list $wanted $patterns ordinary $memory_wanted $memory_patterns memory] {
  if {$count ne "all" && $count > [llength $list]} {
    verdict_fail $test "$pattern_file holds [llength $list] $what patterns, $count asked for"
  }
}
set selected [expr {$wanted eq "all" ? $patterns : [lrange $patterns 0 [expr {$wanted - 1}]]}]
set selected_memory [expr {$memory_wanted eq "all" ? $memory_patterns :
  [lrange $memory_patterns 0 [expr {$memory_wanted - 1}]]}]
if {[llength $selected] + [llength $selected_memory] == 0} { verdict_fail $test "$pattern_file holds no patterns" }

# The bench holds the pins of the scan shift test, so the file must ask for exactly those.
set expected_holds {test_mode 1 rst_n 1 spi_cs_n 0 clk_link 0 spi_sclk 0}
if {[lsort -stride 2 $holds] ne [lsort -stride 2 $expected_holds]} {
  verdict_fail $test "the file holds {$holds}, the bench {$expected_holds}"
}
if {[dict size $chains] != $chain_count} { verdict_fail $test "the file lists [dict size $chains] chains, not $chain_count" }
set longest 0
set flop_total 0
dict for {chain entry} $chains {
  lassign $entry scan_in scan_out length
  set expected_in "link[expr {$chain % 6}]_data\[[expr {$chain / 6}]\]"
  if {$scan_in ne $expected_in || $scan_out ne "out_data\[$chain\]"} {
    verdict_fail $test "chain $chain runs from $scan_in to $scan_out, not $expected_in to out_data\[$chain\]"
  }
  set longest [expr {max($longest, $length)}]
  incr flop_total $length
}
if {$cells != $flop_total} { verdict_fail $test "the file places $cells cells on chains of $flop_total flops" }

# The patterns must belong to the netlist: its scan flops are the chains' flops.
set file [open $netlist r]
set netlist_text [read $file]
close $file
set scan_flops [regexp -all -line {^\s*sg13g2_sdf\w+\s} $netlist_text]
if {$scan_flops != $flop_total} { verdict_fail $test "$netlist has $scan_flops scan flops, the pattern file $flop_total" }
set macros [lmap {- name} [regexp -all -inline -line {^\s*RM_IHPSG13_\w+\s+(\\\S+|\w+)\s*\(} $netlist_text] {set name}]
unset netlist_text
if {[llength $macros] == 0} { verdict_fail $test "$netlist holds no SRAM macro" }

# BENCH PORTS
# Bit i of the bench's data vector and of its output vector, by port name.
set bench_inputs {}
for {set link 0} {$link < 6} {incr link} {
  for {set bit 0} {$bit < 4} {incr bit} { lappend bench_inputs "link${link}_data\[$bit\]" }
}
for {set link 0} {$link < 6} {incr link} { lappend bench_inputs "link${link}_strobe" }
lappend bench_inputs spi_mosi
set bench_outputs {}
for {set bit 0} {$bit < 12} {incr bit} { lappend bench_outputs "out_data\[$bit\]" }
lappend bench_outputs out_valid out_clk out_busy spi_miso
foreach name $inputs {
  if {$name ni $bench_inputs} { verdict_fail $test "the bench has no input $name" }
}
foreach name $outputs {
  if {$name ni $bench_outputs} { verdict_fail $test "the bench has no output $name" }
}

# TESTER PROGRAM
# One line a step, most significant field first: operation (3 bits), pattern (16), cycle or edge
# count (16), scan inputs, expected scan outputs and their care mask (8 each), data inputs (31),
# expected outputs and their care mask (16 each). A shift step drives the scan inputs, compares
# the chain outputs and then clocks; an event step sets the inputs, strobes the outputs and then
# applies its pattern's event. The unload of one pattern is shifted out while the next loads.
set operations {shift 0 capture 1 reset 2 cs_reset 3 shift_event 4 memory 5 memory_init 6}
set no_pattern 65535
proc binary {value width} {
  set bits ""
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} { append bits [expr {($value >> $bit) & 1}] }
  return $bits
}
proc vector {names values} {
  # names: bench order; values: name -> bit
  set bits ""
  foreach name [lreverse $names] {
    append bits [expr {[dict exists $values $name] ? [dict get $values $name] : 0}]
  }
  return $bits
}

# Shift steps that load one pattern and unload the one before; either may be empty.
proc shift_steps {pattern previous} {
  global chains chain_count longest no_pattern
  set steps {}
  for {set cycle 0} {$cycle < $longest} {incr cycle} {
    set scan_in ""
    set expect ""
    set care ""
    for {set chain [expr {$chain_count - 1}]} {$chain >= 0} {incr chain -1} {
      set length [lindex [dict get $chains $chain] 2]
      set in_bit 0
      if {[dict size $pattern] > 0} {
        set position [expr {$longest - 1 - $cycle}]
        if {$position < $length} { set in_bit [string index [dict get $pattern load $chain] $position] }
        if {$in_bit eq "X"} { set in_bit 0 }
      }
      set out_bit X
      if {[dict size $previous] > 0 && $cycle < $length} {
        set out_bit [string index [dict get $previous unload $chain] [expr {$length - 1 - $cycle}]]
      }
      append scan_in $in_bit
      append expect [expr {$out_bit eq "1" ? 1 : 0}]
      append care [expr {$out_bit eq "X" ? 0 : 1}]
    }
    set number [expr {[dict size $previous] > 0 ? [dict get $previous number] : $no_pattern}]
    lappend steps "[binary 0 3][binary $number 16][binary $cycle 16]$scan_in$expect$care[string repeat 0 63]"
  }
  return $steps
}

# The memory BIST runs once the last ordinary pattern is unloaded, and the first memory pattern
# is loaded after it, with nothing to unload.
set steps {}
set previous {}
set pattern_count 0
set sequence [concat $selected [expr {[llength $selected_memory] ? [list memory_init] : {}}] $selected_memory [list {}]]
foreach pattern $sequence {
  if {$pattern eq "memory_init"} {
    if {[dict size $previous] > 0} { lappend steps {*}[shift_steps {} $previous] }
    lappend steps "[binary [dict get $operations memory_init] 3][binary $no_pattern 16][string repeat 0 103]"
    set previous {}
    continue
  }
  lappend steps {*}[shift_steps $pattern $previous]
  if {[dict size $pattern] == 0} break

  set values [dict create]
  foreach name $inputs bit [split [dict get $pattern inputs] ""] {
    dict set values $name [expr {$bit eq "1" ? 1 : 0}]
  }
  set expected [dict create]
  set cares [dict create]
  foreach name $outputs bit [split [dict get $pattern outputs] ""] {
    dict set expected $name [expr {$bit eq "1" ? 1 : 0}]
    dict set cares $name [expr {$bit eq "X" ? 0 : 1}]
  }
  set kind [dict get $pattern kind]
  set operation [dict get $operations [expr {$kind eq "shift" ? "shift_event" : $kind}]]
  lappend steps "[binary $operation 3][binary [dict get $pattern number] 16][binary [dict get $pattern edges] 16][string repeat 0 24][vector $bench_inputs $values][vector $bench_outputs $expected][vector $bench_outputs $cares]"
  set previous $pattern
  incr pattern_count
}
set step_width [expr {3 + 16 + 16 + 3 * $chain_count + [llength $bench_inputs] + 2 * [llength $bench_outputs]}]
foreach step $steps {
  if {[string length $step] != $step_width} { verdict_fail $test "a step of [string length $step] bits, not $step_width" }
}
if {[llength $steps] > $max_steps} { verdict_fail $test "[llength $steps] steps exceed the bench's $max_steps" }

file mkdir $work_dir
file delete $work_dir/wrong.txt $work_dir/observed.txt
set program $work_dir/program.txt
set file [open $program w]
puts $file [join $steps \n]
close $file

# MACRO PINS
# The bench watches the enables of every macro of the netlist: in shift no memory enable may be
# high at a clock edge, and in test mode the BIST port must stay off.
set file [open $work_dir/macro_pins.svh w]
puts $file "localparam int MACROS = [llength $macros];"
foreach {vector pin} {macro_a_enable A_MEN macro_b_enable B_MEN macro_a_bist_enable A_BIST_EN macro_b_bist_enable B_BIST_EN} {
  puts $file "wire \[MACROS-1:0\] $vector = {[join [lmap name [lreverse $macros] {expr {"dut.$name .$pin"}}] {, }]};"
}
puts $file "localparam string MACRO_NAMES \[MACROS\] = '{[join [lmap name $macros {expr {"\"[string trimleft $name \\]\""}}] {, }]};"
close $file

# SIMULATION
set file_list $work_dir/files.f
write_file_list $file_list $models [list $netlist tests/scan_capture/scan_capture_tb.sv]
set file [open $file_list a]
puts $file "+incdir+[file normalize $work_dir]"
close $file
set log $work_dir/simulation.log
set observed $work_dir/observed.txt
set plusargs [list +program=[file normalize $program] +steps=[llength $steps] +observed=[file normalize $observed]]
lassign [run_simulation $test $command $file_list $plusargs $log $limit_s] status seconds

# VERDICT
# A wrong unload bit is named by its chain position and flop, which the bench does not know.
set text [read_log $log]
set wrong {}
foreach line [regexp -all -inline -line {^pattern \d+ .*wrong$} $text] {
  if {[regexp {^pattern (\d+) unload cycle (\d+) chain (\d+): (.*), wrong$} $line - number cycle chain result]} {
    set position [expr {[lindex [dict get $chains $chain] 2] - 1 - $cycle}]
    set line "pattern $number chain $chain position $position ([dict get $cell_names $chain $position]): $result"
  }
  lappend wrong $line
}
set wrong [concat [regexp -all -inline -line {^(?:memory init|macro pins): .*wrong$} $text] $wrong]
if {[llength $wrong] > 0} {
  set file [open $work_dir/wrong.txt w]
  puts $file [join $wrong \n]
  close $file
}
set kinds [lsort -unique [lmap pattern [concat $selected $selected_memory] {dict get $pattern kind}]]
set ran_memory [expr {[llength $selected_memory] ? ", memory BIST before the first memory pattern" : ""}]
if {[regexp -line {^memory BIST: BIST_FAIL 0x0+, done within (\d+) ns$} $text - bist_ns]} {
  set ran_memory "$ran_memory (done within [format %.1f [expr {$bist_ns / 1000.0}]] us of its start command)"
}
if {$status != 0 || ![regexp -line {^SCAN CAPTURE PASS: (\d+) patterns, (\d+) steps, (\d+) bits compared} $text - ran ran_steps compared]} {
  verdict_fail $test "exit $status on $netlist with $pattern_count patterns of $pattern_file$ran_memory\
    [expr {[llength $wrong] ? "([lindex $wrong 0]; [llength $wrong] shown in $work_dir/wrong.txt)" : ""}], see $log"
}
if {$ran != $pattern_count || $ran_steps != [llength $steps]} {
  verdict_fail $test "the bench ran $ran patterns in $ran_steps steps, not $pattern_count in [llength $steps]"
}
verdict_pass $test "$pattern_count patterns ([join $kinds {, }]) of $pattern_file applied serially through\
  $chain_count chains$ran_memory, $compared bits compared, on $netlist in $seconds s"
