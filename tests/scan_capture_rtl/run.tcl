source [file join [file dirname [info script]] .. .. scripts simulation.tcl]
package require json

set test "scan capture rtl"
set patterns [expr {$argc > 0 ? [lindex $argv 0] : "build/patterns/hcs_chip.patterns"}]
set pattern_limit [expr {$argc > 1 ? [lindex $argv 1] : 20}]
set design [expr {$argc > 2 ? [lindex $argv 2] : "design.json"}]
set work_dir [expr {$argc > 3 ? [lindex $argv 3] : "build/tests/scan_capture_rtl"}]
set here [file dirname [info script]]
set chain_count 8
set limit_s 900

set command [simulator_command $test]
set models [kit_models $test 1]
require_file $test $patterns
require_file $test $design
if {$pattern_limit ne "all" && (![string is integer -strict $pattern_limit] || $pattern_limit < 1)} {
  verdict_fail $test "pattern count $pattern_limit is neither a positive number nor all"
}
file mkdir $work_dir
file delete $work_dir/misses.txt $work_dir/unmapped_flops.txt

# PATTERN FILE
# Every line must parse. The header ends at the first pattern, and only the first patterns up to
# the limit are read. Version 2 adds memory patterns, which follow every other pattern and start
# from the macros as the memory BIST leaves them.
set file [open $patterns r]
set version 0
set memory_init ""
set memory_patterns 0
set holds [dict create]
set input_names {}
set output_names {}
set chains [dict create]
set cells [dict create]
set pattern_list {}
set netlist ""
set header_seen [dict create]
set pattern ""
set shift_patterns 0
set line_number 0
while {[gets $file line] >= 0} {
  incr line_number
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line " "]
  set keyword [lindex $fields 0]
  set where "$patterns line $line_number"

  if {$pattern eq ""} {
    switch -- $keyword {
      format {
        if {$version != 0 || ![regexp {^format hcs-scan-patterns ([12])$} $line - version]} {
          verdict_fail $test "$where: format is not hcs-scan-patterns 1 or 2"
        }
      }
      memory-init {
        if {$version < 2 || $line ne "memory-init bist"} {
          verdict_fail $test "$where: unparsed memory-init line: $line"
        }
        set memory_init bist
      }
      design {
        if {[lindex $fields 1] ne "hcs_chip"} {
          verdict_fail $test "$where: patterns of design [lindex $fields 1], not hcs_chip"
        }
      }
      netlist {
        set netlist [lindex $fields 1]
      }
      hold {
        if {[llength $fields] != 3 || [lindex $fields 2] ni {0 1}} {
          verdict_fail $test "$where: unparsed hold line: $line"
        }
        dict set holds [lindex $fields 1] [lindex $fields 2]
      }
      inputs - outputs {
        set count [lindex $fields 1]
        if {![string is integer -strict $count] || [llength $fields] != $count + 2} {
          verdict_fail $test "$where: the $keyword list does not hold its count of names"
        }
        if {$keyword eq "inputs"} {
          set input_names [lrange $fields 2 end]
        } else {
          set output_names [lrange $fields 2 end]
        }
      }
      chain {
        lassign $fields - chain scan_in scan_out length
        if {[llength $fields] != 5 || ![string is integer -strict $chain] || $chain < 0 || $chain >= $chain_count ||
            ![string is integer -strict $length] || $length < 1 || [dict exists $chains $chain]} {
          verdict_fail $test "$where: unparsed chain line: $line"
        }
        dict set chains $chain [dict create scan_in $scan_in scan_out $scan_out length $length]
      }
      cell {
        lassign $fields - chain position instance
        if {[llength $fields] != 4 || ![dict exists $chains $chain] || ![string is integer -strict $position] ||
            $position < 0 || $position >= [dict get $chains $chain length] || [dict exists $cells $chain $position]} {
          verdict_fail $test "$where: unparsed cell line: $line"
        }
        dict set cells $chain $position $instance
      }
      pattern {
        lassign $fields - number kind edges
        if {$kind eq "memory"} {
          if {$version < 2 || [llength $fields] != 4 || ![string is integer -strict $edges] || $edges < 2} {
            verdict_fail $test "$where: unparsed pattern line: $line"
          }
          if {$memory_init ne "bist"} {
            verdict_fail $test "$where: a memory pattern in a file without memory-init bist"
          }
        } elseif {[llength $fields] != 3 || $kind ni {capture reset cs_reset shift}} {
          verdict_fail $test "$where: unparsed pattern line: $line"
        } elseif {$memory_patterns > 0} {
          verdict_fail $test "$where: pattern $number ($kind) follows a memory pattern"
        }
        set pattern [dict create number $number kind $kind edges [expr {$kind eq "memory" ? $edges : 1}]]
      }
      default {
        verdict_fail $test "$where: unparsed header line: $line"
      }
    }
    dict set header_seen $keyword 1
    continue
  }

  # A pattern's records
  switch -- $keyword {
    load - unload {
      lassign $fields - chain bits
      if {[llength $fields] != 3 || ![dict exists $chains $chain] || [dict exists $pattern $keyword $chain]} {
        verdict_fail $test "$where: unparsed $keyword line"
      }
      if {[string length $bits] != [dict get $chains $chain length] || ![regexp {^[01X]*$} $bits]} {
        verdict_fail $test "$where: $keyword of chain $chain is not [dict get $chains $chain length] characters of 0, 1 and X"
      }
      dict set pattern $keyword $chain $bits
    }
    inputs - outputs {
      set bits [lindex $fields 1]
      set names [expr {$keyword eq "inputs" ? $input_names : $output_names}]
      if {[llength $fields] != 2 || [string length $bits] != [llength $names] || ![regexp {^[01X]*$} $bits] ||
          [dict exists $pattern $keyword]} {
        verdict_fail $test "$where: unparsed $keyword line"
      }
      dict set pattern $keyword $bits
    }
    end {
      foreach part {load unload} {
        if {![dict exists $pattern $part] || [dict size [dict get $pattern $part]] != $chain_count} {
          verdict_fail $test "$where: pattern [dict get $pattern number] has no $part line for every chain"
        }
      }
      foreach part {inputs outputs} {
        if {![dict exists $pattern $part]} {
          verdict_fail $test "$where: pattern [dict get $pattern number] has no $part line"
        }
      }
      # A chain test shifts with scan_en high through the capture edge, which the RTL has no path for.
      if {[dict get $pattern kind] eq "shift"} {
        incr shift_patterns
      } else {
        lappend pattern_list $pattern
      }
      if {[dict get $pattern kind] eq "memory"} {
        incr memory_patterns
      }
      set pattern ""
      if {[llength $pattern_list] + $shift_patterns == $pattern_limit} {
        break
      }
    }
    default {
      verdict_fail $test "$where: unparsed line in a pattern: $line"
    }
  }
}
close $file

if {$pattern ne ""} {
  verdict_fail $test "$patterns ends inside pattern [dict get $pattern number]"
}
foreach keyword {format design netlist inputs outputs chain cell} {
  if {![dict exists $header_seen $keyword]} {
    verdict_fail $test "$patterns has no $keyword line"
  }
}
if {[dict size $chains] != $chain_count} {
  verdict_fail $test "$patterns lists [dict size $chains] chains, not $chain_count"
}
dict for {chain properties} $chains {
  set expected_in "link[expr {$chain % 6}]_data\[[expr {$chain / 6}]\]"
  if {[dict get $properties scan_in] ne $expected_in || [dict get $properties scan_out] ne "out_data\[$chain\]"} {
    verdict_fail $test "chain $chain runs from [dict get $properties scan_in] to [dict get $properties scan_out],\
      not $expected_in to out_data\[$chain\]"
  }
  if {![dict exists $cells $chain] || [dict size [dict get $cells $chain]] != [dict get $properties length]} {
    verdict_fail $test "chain $chain has [expr {[dict exists $cells $chain] ? [dict size [dict get $cells $chain]] : 0}]\
      cell lines, not [dict get $properties length]"
  }
}
if {[llength $pattern_list] == 0} {
  verdict_fail $test "$patterns holds no complete capture or reset pattern among its first $pattern_limit"
}

# RTL SOURCES
set file [open $design r]
if {[catch {set description [json::json2dict [read $file]]} message]} {
  verdict_fail $test "$design is not JSON: $message"
}
close $file
if {![dict exists $description files] || [llength [dict get $description files]] == 0} {
  verdict_fail $test "$design lists no files"
}
set sources [dict get $description files]
set rtl_text ""
foreach source $sources {
  require_file $test $source
  set file [open $source r]
  append rtl_text [read $file] \n
  close $file
}
regsub -all {/\*.*?\*/} $rtl_text " " rtl_text
regsub -all -line {//.*$} $rtl_text "" rtl_text

# Each module's instances, generate labels and registers. A register is a variable that takes a
# nonblocking assignment inside an always_ff block.
set modules [dict create]
foreach chunk [lrange [split [string map {endmodule \x01} $rtl_text] \x01] 0 end-1] {
  if {![regexp -indices {\mmodule\s+(\w+)} $chunk - name]} {
    verdict_fail $test "an endmodule without its module in the RTL of $design"
  }
  set body [string range $chunk [expr {[lindex $name 1] + 1}] end]
  dict set modules [string range $chunk {*}$name] [dict create body $body instances {} labels {} registers {} typed {} \
    unpacked {}]
}
dict for {name properties} $modules {
  set body [dict get $properties body]

  set instances [dict create]
  foreach type [dict keys $modules] {
    foreach match [regexp -all -inline -indices "\\m${type}\\M" $body] {
      set position [expr {[lindex $match 1] + 1}]
      if {[regexp -start $position -indices {\A\s*#\s*\(} $body open]} {
        set depth 0
        for {set position [lindex $open 1]} {$position < [string length $body]} {incr position} {
          set character [string index $body $position]
          if {$character eq "("} {
            incr depth
          } elseif {$character eq ")" && [incr depth -1] == 0} {
            incr position
            break
          }
        }
      }
      if {[regexp -start $position {\A\s*(\w+)\s*\(} $body - instance]} {
        dict set instances $instance $type
      }
    }
  }
  foreach {- type instance} [regexp -all -inline {\m((?:sg13g2|RM_IHPSG13)\w*)\s+(\w+)\s*\(} $body] {
    dict set instances $instance kit:$type
  }
  dict set modules $name instances $instances
  set labels {}
  foreach {- label} [regexp -all -inline {\mbegin\s*:\s*(\w+)} $body] {
    lappend labels $label
  }
  dict set modules $name labels [lsort -unique $labels]

  set registers {}
  set start 0
  while {[regexp -indices -start $start {\malways_ff\M} $body match]} {
    set position [lindex $match 1]
    if {![regexp -indices -start $position {@\s*\(([^()]*)\)\s*} $body event]} {
      verdict_fail $test "module $name: an always_ff block without an event list"
    }
    set position [expr {[lindex $event 1] + 1}]
    if {[regexp {^begin\M} [string range $body $position end]]} {
      set depth 0
      set block_end $position
      foreach {word} [regexp -all -inline -indices {\m(?:begin|end)\M} [string range $body $position end]] {
        set text [string range $body [expr {$position + [lindex $word 0]}] [expr {$position + [lindex $word 1]}]]
        incr depth [expr {$text eq "begin" ? 1 : -1}]
        if {$depth == 0} {
          set block_end [expr {$position + [lindex $word 1]}]
          break
        }
      }
    } else {
      set block_end [string first ";" $body $position]
    }
    set block [string range $body $position $block_end]
    foreach {- register} [regexp -all -inline {(?:^|[;:)]|\mbegin\M|\melse\M)\s*([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)*<=} $block] {
      lappend registers $register
    }
    set start $block_end
  }
  set registers [lsort -unique $registers]
  dict set modules $name registers $registers

  # An enum register needs a cast when the bench writes it.
  set enums {}
  foreach {- enum} [regexp -all -inline {\mtypedef\s+enum\M[^\{;]*\{[^\}]*\}\s*(\w+)\s*;} $body] {
    lappend enums $enum
  }
  set types [join [concat {logic reg bit int integer byte} $enums] |]
  foreach register $registers {
    if {[regexp "\\m($types)\\M\\s*(?:\\\[\[^\\\]\]*\\\]\\s*)*\\m${register}\\M\\s*(\\\[\[^\\\];\]*\\\])?\\s*\[;,=\[\]" \
        $body - type unpacked]} {
      if {$type in $enums} {
        dict lappend modules $name typed $register
      }
      if {$unpacked ne ""} {
        dict lappend modules $name unpacked $register
      }
    }
  }
}
foreach top {hcs_chip} {
  if {![dict exists $modules $top]} {
    verdict_fail $test "the RTL of $design has no module $top"
  }
}

# REGISTER LIST RUN
# The simulator dumps every variable of the elaborated RTL with its range, and bound probes give
# the shape of the unpacked arrays, which the dump leaves out.
set probes $work_dir/register_list_probes.sv
set file [open $probes w]
dict for {name properties} $modules {
  foreach register [dict get $properties unpacked] {
    puts $file "bind $name register_list_probe #(.NAME(\"$register\"), .SIZE(\$size($register)),\
      .ELEMENT_BITS(\$bits($register) / \$size($register)), .LOW(\$low($register))) u_list_$register ();"
  }
}
close $file

set dump $work_dir/registers.vcd
file delete $dump
set file_list $work_dir/list_files.f
write_file_list $file_list $models [concat $sources [list $here/register_list_tb.sv $probes]]
set list_log $work_dir/register_list.log
lassign [run_simulation $test $command $file_list [list +dump=$dump] $list_log $limit_s] status seconds
set text [read_log $list_log]
if {$status != 0 || ![regexp -line {^REGISTER LIST DONE$} $text] || ![file exists $dump]} {
  verdict_fail $test "the register list run of the RTL failed (exit $status), see $list_log"
}

# Scopes of the dump below the DUT, each with its module and variables
set scopes [dict create]
set stack {}
set file [open $dump r]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*\$enddefinitions} $line]} {
    break
  }
  if {[regexp {^\s*\$scope\s+\w+\s+(\S+)\s+\$end} $line -> name]} {
    lappend stack $name
    if {[llength $stack] >= 2 && [lindex $stack 1] eq "dut"} {
      dict set scopes [join [lrange $stack 2 end] .] variables {}
    }
  } elseif {[regexp {^\s*\$upscope} $line]} {
    set stack [lrange $stack 0 end-1]
  } elseif {[regexp {^\s*\$var\s+(\w+)\s+(\d+)\s+\S+\s+(\S+)\s*(\[[^\]]*\])?\s*\$end} $line -> kind bits name range]} {
    if {[llength $stack] >= 2 && [lindex $stack 1] eq "dut"} {
      set low 0
      if {[regexp {^\[(-?\d+):(-?\d+)\]$} $range -> left right]} {
        set low [expr {min($left, $right)}]
        if {$left < $right} {
          verdict_fail $test "[join [lrange $stack 2 end] .].$name has an ascending range $range, which the map does not take"
        }
      }
      dict set scopes [join [lrange $stack 2 end] .] variables $name [dict create bits $bits low $low]
    }
  }
}
close $file
if {![dict exists $scopes ""]} {
  verdict_fail $test "$dump holds no scope of the DUT"
}

# The module of every scope follows from its parent: an instance takes its own, a generate
# block its parent's. Kit cells and everything inside them are left out.
set scope_module [dict create "" hcs_chip]
foreach scope [lsort -command {apply {{a b} {expr {[llength [split $a .]] - [llength [split $b .]]}}}} [dict keys $scopes]] {
  if {$scope eq ""} {
    continue
  }
  set parent [join [lrange [split $scope .] 0 end-1] .]
  set name [lindex [split $scope .] end]
  if {![dict exists $scope_module $parent]} {
    continue
  }
  set parent_module [dict get $scope_module $parent]
  if {[string match kit:* $parent_module] || $parent_module eq "probe"} {
    continue
  }
  set base [regsub {\[\d+\]$} $name ""]
  if {[regexp {^u_list_(\w+)$} $name -> listed] && $listed in [dict get $modules $parent_module unpacked]} {
    dict set scope_module $scope probe
  } elseif {[dict exists $modules $parent_module instances $name]} {
    dict set scope_module $scope [dict get $modules $parent_module instances $name]
  } elseif {$base in [dict get $modules $parent_module labels]} {
    dict set scope_module $scope $parent_module
  } else {
    verdict_fail $test "scope $scope of the dump is neither an instance nor a generate block of $parent_module"
  }
}

# Registers of every RTL scope. The probes give the unpacked ones with their instance path. Each
# scope belongs to the instance that holds it, which a generate block shares with its parent.
set instance_of [dict create "" ""]
foreach scope [lsort -command {apply {{a b} {expr {[llength [split $a .]] - [llength [split $b .]]}}}} [dict keys $scope_module]] {
  if {$scope eq ""} {
    continue
  }
  set parent [join [lrange [split $scope .] 0 end-1] .]
  if {[dict get $scope_module $scope] eq [dict get $scope_module $parent] &&
      [lindex [split $scope .] end] ni [dict keys [dict get $modules [dict get $scope_module $parent] instances]]} {
    dict set instance_of $scope [dict get $instance_of $parent]
  } else {
    dict set instance_of $scope $scope
  }
}

set registers [dict create]
set found [dict create]
dict for {scope module} $scope_module {
  if {[string match kit:* $module] || $module eq "probe"} {
    continue
  }
  dict for {name variable} [dict get $scopes $scope variables] {
    if {$name in [dict get $modules $module registers]} {
      dict set registers [string trimleft "$scope.$name" .] [dict merge $variable \
        [dict create scope $scope name $name size 0 typed [expr {$name in [dict get $modules $module typed]}]]]
      dict set found [dict get $instance_of $scope] $name 1
    }
  }
}
foreach {- path name size element_bits low} [regexp -all -inline -line \
    {^unpacked register_list_tb\.dut\.(\S+)\.u_list_\w+ (\w+) (\d+) (\d+) (-?\d+)$} $text] {
  if {![dict exists $scope_module $path]} {
    verdict_fail $test "probe of $path.$name names a scope that the dump does not hold"
  }
  set module [dict get $scope_module $path]
  dict set registers "$path.$name" [dict create bits $element_bits low 0 scope $path name $name size $size \
    element_low $low typed [expr {$name in [dict get $modules $module typed]}]]
  dict set found [dict get $instance_of $path] $name 1
}

# Every register that the RTL assigns must be found in each instance of its module.
dict for {scope module} $scope_module {
  if {[string match kit:* $module] || $module eq "probe" || [dict get $instance_of $scope] ne $scope} {
    continue
  }
  foreach name [dict get $modules $module registers] {
    if {![dict exists $found $scope $name]} {
      verdict_fail $test "register $name of module $module is not in the listing of\
        [expr {$scope eq "" ? "the top" : $scope}]"
    }
  }
}

# REGISTER BITS
# Each register, or each element of an unpacked one, takes a field of one state vector.
set fields {}
set offset 0
set field_of [dict create]
foreach path [lsort [dict keys $registers]] {
  set register [dict get $registers $path]
  set elements [expr {[dict get $register size] > 0 ? [dict get $register size] : 1}]
  for {set element 0} {$element < $elements} {incr element} {
    if {[dict get $register size] > 0} {
      set reference "$path\[[expr {[dict get $register element_low] + $element}]\]"
    } else {
      set reference $path
    }
    lappend fields [list $reference $offset [dict get $register bits] [dict get $register typed]]
    dict set field_of $reference [list $offset [dict get $register bits] [dict get $register low]]
    incr offset [dict get $register bits]
  }
}
set register_bits $offset

# Flop names of the netlist: the last index is the bit of the whole packed variable, and an
# unpacked array adds its element before it. A name that ends in an asynchronous reset to 1
# ($_DFF_PN1_) belongs to a flop that holds the register's complement, since the kit's scan
# flops only reset to 0.
set bit_of [dict create]
set flop_of [dict create]
set unmapped {}
set map_lines {}
set reset_of [dict create]
dict for {chain positions} $cells {
  dict for {position instance} $positions {
    set base [regsub {\$_[A-Z0-9_]+_$} $instance ""]
    if {![regexp {^(.*?)((?:\[\d+\])*)$} $base -> path indices]} {
      lappend unmapped $instance
      continue
    }
    set indices [regexp -all -inline {\d+} $indices]
    set bit ""
    if {[dict exists $registers $path]} {
      set register [dict get $registers $path]
      if {[dict get $register size] > 0 && [llength $indices] >= 1} {
        set path "$path\[[lindex $indices 0]\]"
        set indices [lrange $indices 1 end]
      }
      if {[dict exists $field_of $path]} {
        lassign [dict get $field_of $path] field_offset width low
        if {[llength $indices] == 1} {
          set index [expr {[lindex $indices 0] - $low}]
        } elseif {[llength $indices] == 0 && $width == 1} {
          set index 0
        } else {
          set index -1
        }
        if {$index >= 0 && $index < $width} {
          set bit [expr {$field_offset + $index}]
        }
      }
    }
    if {$bit eq ""} {
      lappend unmapped $instance
      continue
    }
    if {[dict exists $flop_of $bit]} {
      verdict_fail $test "$instance and [dict get $flop_of $bit] map to the same RTL bit"
    }
    dict set flop_of $bit $instance
    dict set bit_of $chain $position $bit
    if {[regexp {\$_DFFE?_[PN][PN]([01])[PN]?_$} $instance -> reset_value]} {
      dict set reset_of $bit $reset_value
    }
    lappend map_lines "$chain $position $instance $path $index $bit[expr {[dict exists $reset_of $bit] &&
      [dict get $reset_of $bit] ? " inverted" : ""}]"
  }
}
if {[llength $unmapped] > 0} {
  set file [open $work_dir/unmapped_flops.txt w]
  puts $file [join $unmapped \n]
  close $file
  verdict_fail $test "[llength $unmapped] scan flops of the patterns map to no RTL register bit\
    (first [lindex $unmapped 0]), listed in $work_dir/unmapped_flops.txt"
}

set file [open $work_dir/flop_map.txt w]
puts $file "chain position instance rtl_variable bit state_bit polarity"
puts $file [join $map_lines \n]
close $file

# RTL bits without a flop keep the value that reset gave them. They are listed for the record.
set removed {}
foreach field $fields {
  lassign $field reference field_offset width
  set missing {}
  for {set index 0} {$index < $width} {incr index} {
    if {![dict exists $flop_of [expr {$field_offset + $index}]]} {
      lappend missing $index
    }
  }
  if {[llength $missing] == $width} {
    lappend removed "$reference, all $width bits"
  } elseif {[llength $missing] > 0} {
    lappend removed "$reference, bits [join $missing { }] of $width"
  }
}
set removed_bits [expr {$register_bits - [dict size $flop_of]}]
set file [open $work_dir/removed_registers.txt w]
puts $file "# RTL register bits without a scan flop, left as reset leaves them (unknown without a reset); bits count from 0"
puts -nonewline $file [join $removed \n][expr {[llength $removed] ? "\n" : ""}]
close $file

# NETLIST OF THE PATTERNS
# The patterns hold for the netlist they were made on. Its chain output muxes and clock gate test
# enables are traced back to their pins through buffers and inverters, so that the bench knows
# what out_data[7:0] carry in capture and can check that the RTL's gates agree.
require_file $test $netlist
set file [open $netlist r]
set netlist_text [read $file]
close $file

set drivers [dict create]
foreach {- cell pins} [regexp -all -inline {\m(sg13g2_(?:buf|inv|dlygate)\w*)\s+\S+\s*\(([^;]*)\);} $netlist_text] {
  set connections [dict create]
  foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
    dict set connections $pin [string trim $net]
  }
  foreach output {X Y} {
    if {[dict exists $connections $output] && [dict exists $connections A] && [dict get $connections $output] ne ""} {
      dict set drivers [dict get $connections $output] [list [dict get $connections A] [string match *inv* $cell]]
    }
  }
}
set scan_flops [dict create]
foreach {- name} [regexp -all -inline {\msg13g2_sdfrbpq_\d+\s+\\(\S+)\s} $netlist_text] {
  dict set scan_flops $name 1
}
dict for {chain positions} $cells {
  dict for {position instance} $positions {
    if {![dict exists $scan_flops $instance]} {
      verdict_fail $test "cell $instance of chain $chain is no scan flop (sg13g2_sdfrbpq) of $netlist"
    }
  }
}
if {[dict size $scan_flops] != [dict size $flop_of]} {
  verdict_fail $test "$netlist has [dict size $scan_flops] scan flops, the patterns [dict size $flop_of]"
}

set pad_of [dict create]
foreach {- pins} [regexp -all -inline {\msg13g2_IOPadIn\s+\S+\s*\(([^;]*)\);} $netlist_text] {
  if {[regexp {\.p2c\(([^)]*)\)} $pins - net] && [regexp {\.pad\(([^)]*)\)} $pins - port]} {
    dict set pad_of [string trim $net] [string trim $port]
  }
}

# Returns the input pin that drives a net, with a trailing ~ where the path inverts.
proc pin_source {net} {
  global drivers pad_of
  set inverted 0
  set steps 0
  while {[dict exists $drivers $net] && [incr steps] < 1000} {
    lassign [dict get $drivers $net] net inversion
    set inverted [expr {$inverted ^ $inversion}]
  }
  if {![dict exists $pad_of $net]} {
    return ""
  }
  return "[dict get $pad_of $net][expr {$inverted ? "~" : ""}]"
}

set chain_output_select [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![regexp "\\mscan_out_mux_$chain\\s*\\((\[^;\]*)\\);" $netlist_text - pins] || ![regexp {\.S\(([^)]*)\)} $pins - net]} {
    verdict_fail $test "$netlist has no output mux scan_out_mux_$chain with a select"
  }
  dict set chain_output_select $chain [pin_source [string trim $net]]
}
set select_pins [lsort -unique [dict values $chain_output_select]]
if {[llength $select_pins] != 1 || $select_pins ni {test_mode scan_en}} {
  verdict_fail $test "the output muxes of $netlist select on [join $select_pins {, }], not on test_mode or scan_en alone"
}

set gate_sources [dict create]
foreach {- pins} [regexp -all -inline {\msg13g2_slgcp_1\s+\S+\s*\(([^;]*)\);} $netlist_text] {
  if {![regexp {\.SCE\(([^)]*)\)} $pins - net]} {
    verdict_fail $test "a clock gate of $netlist has no test enable"
  }
  dict incr gate_sources [pin_source [string trim $net]]
}
unset netlist_text
if {[dict size $gate_sources] != 1 || [lindex [dict keys $gate_sources] 0] ni {test_mode scan_en}} {
  verdict_fail $test "the clock gates of $netlist take their test enable from\
    [join [lmap {source count} $gate_sources {expr {"$count from [expr {$source eq "" ? "logic" : $source}]"}}] {, }]"
}
set gate_enable_pin [lindex [dict keys $gate_sources] 0]
set gate_count [dict get $gate_sources $gate_enable_pin]

# In capture test_mode is high and scan_en low.
set capture_level [dict create test_mode 1 scan_en 0]
set chain_output_in_capture [dict get $capture_level [lindex $select_pins 0]]
set gate_enable_in_capture [dict get $capture_level $gate_enable_pin]

# GENERATED MAP
# The bench includes the register fields, the port bits of the pattern and the gate check.
set ports {link0_data link1_data link2_data link3_data link4_data link5_data link0_strobe link1_strobe link2_strobe
  link3_strobe link4_strobe link5_strobe clk_core clk_link rst_n spi_sclk spi_cs_n spi_mosi scan_en test_mode}
set outputs {out_data out_valid out_clk out_busy spi_miso}
foreach name [concat $input_names [dict keys $holds]] {
  if {[regsub {\[\d+\]$} $name ""] ni $ports} {
    verdict_fail $test "$name of the patterns is no input of hcs_chip"
  }
}
foreach name {clk_core test_mode scan_en} {
  if {$name in $input_names} {
    verdict_fail $test "$name is among the capture inputs of the patterns, but the capture sequence sets it"
  }
}
foreach name $output_names {
  if {[regsub {\[\d+\]$} $name ""] ni $outputs} {
    verdict_fail $test "$name of the patterns is no output of hcs_chip"
  }
}

set map $work_dir/capture_map.svh
set file [open $map w]
puts $file "localparam int REGISTER_BITS = $register_bits;"
puts $file "localparam int INPUT_COUNT = [llength $input_names];"
puts $file "localparam int OUTPUT_COUNT = [llength $output_names];"
puts $file "localparam int GATE_COUNT = $gate_count;"
puts $file "localparam string GATE_ENABLE_PIN = \"$gate_enable_pin\";"
puts $file ""
puts $file "function automatic logic \[REGISTER_BITS-1:0\] read_registers();"
puts $file "  logic \[REGISTER_BITS-1:0\] state;"
foreach field $fields {
  lassign $field reference field_offset width
  puts $file "  state\[$field_offset +: $width\] = dut.$reference;"
}
puts $file "  return state;"
puts $file "endfunction"
puts $file ""
puts $file "task automatic write_registers(input logic \[REGISTER_BITS-1:0\] state);"
foreach field $fields {
  lassign $field reference field_offset width typed
  if {$typed} {
    puts $file "  dut.$reference = type(dut.$reference)'(state\[$field_offset +: $width\]);"
  } else {
    puts $file "  dut.$reference = state\[$field_offset +: $width\];"
  }
}
puts $file "endtask"
puts $file ""
puts $file "task automatic apply_holds();"
dict for {port value} $holds {
  if {$port ne "scan_en"} {
    puts $file "  $port = 1'b$value;"
  }
}
puts $file "endtask"
puts $file ""
puts $file "task automatic apply_inputs(input logic \[INPUT_COUNT-1:0\] values);"
set index 0
foreach name $input_names {
  puts $file "  $name = values\[$index\];"
  incr index
}
puts $file "endtask"
puts $file ""
puts $file "function automatic logic \[OUTPUT_COUNT-1:0\] strobe_outputs(input logic \[REGISTER_BITS-1:0\] state);"
set index 0
foreach name $output_names {
  if {$chain_output_in_capture && [regexp {^out_data\[(\d+)\]$} $name -> chain] && $chain < $chain_count} {
    set length [dict get $chains $chain length]
    set bit [dict get $bit_of $chain [expr {$length - 1}]]
    set complement [expr {[dict exists $reset_of $bit] && [dict get $reset_of $bit] ? "~" : ""}]
    puts $file "  strobe_outputs\[$index\] = ${complement}state\[$bit\];"
  } else {
    puts $file "  strobe_outputs\[$index\] = $name;"
  }
  incr index
}
puts $file "endfunction"
puts $file ""
puts $file "function automatic int gates_off_level();"
puts $file "  int count = 0;"
dict for {scope module} $scope_module {
  if {$module eq "kit:sg13g2_slgcp_1"} {
    puts $file "  count += (dut.$scope.SCE !== 1'b$gate_enable_in_capture);"
  }
}
puts $file "  return count;"
puts $file "endfunction"
puts $file ""

# The memory BIST leaves every word of every macro 0, and its last read leaves the read data 0.
set macros [lsort [dict keys [dict filter $scope_module value kit:RM_IHPSG13_2P_*]]]
puts $file "localparam int MACRO_COUNT = [llength $macros];"
puts $file "task automatic clear_memories();"
foreach scope $macros {
  set core "dut.$scope.i_SRAM_2P_behavioral_bm_bist"
  puts $file "  for (int address = 0; address < \$size($core.mem_arr); address++) $core.mem_arr\[address\] = '0;"
  puts $file "  $core.dr_b_r = '0;"
}
puts $file "endtask"
close $file
if {$memory_patterns > 0 && [llength $macros] == 0} {
  verdict_fail $test "the RTL of $design holds no SRAM macro for the memory patterns"
}

# BENCH DATA
# Vectors are written most significant bit first, so that bit i of a vector is RTL state bit i,
# input i or output i. Bits that no flop holds are not loaded, and X inputs are driven low. The
# reset vector gives each register bit's reset value as the flop names state it, and the bench
# checks it against the RTL's, which also checks the polarity of the map.
set loaded [lrepeat $register_bits 0]
foreach bit [dict keys $flop_of] {
  lset loaded $bit 1
}
set data $work_dir/patterns.txt
set file [open $data w]
puts $file "bits $register_bits"
puts $file "loaded [join [lreverse $loaded] ""]"
set inverted [lrepeat $register_bits 0]
set reset [lrepeat $register_bits x]
dict for {bit value} $reset_of {
  lset inverted $bit $value
  lset reset $bit $value
}
puts $file "inverted [join [lreverse $inverted] ""]"
puts $file "reset [join [lreverse $reset] ""]"
set chain_bits [dict create]
dict for {chain positions} $bit_of {
  dict set chain_bits $chain [lmap position [lsort -integer [dict keys $positions]] {dict get $positions $position}]
}

# Returns the load or unload of a pattern as one state vector, most significant bit first.
proc state_vector {pattern part chain_bits register_bits} {
  set bits [lrepeat $register_bits x]
  dict for {chain chain_bit_list} $chain_bits {
    foreach character [split [string tolower [dict get $pattern $part $chain]] ""] bit $chain_bit_list {
      lset bits $bit $character
    }
  }
  return [join [lreverse $bits] ""]
}

set memory_started 0
foreach pattern $pattern_list {
  if {[dict get $pattern kind] eq "memory" && !$memory_started} {
    puts $file "memory_init"
    set memory_started 1
  }
  puts $file "pattern [dict get $pattern number] [dict get $pattern kind] [dict get $pattern edges]"
  puts $file "inputs [string reverse [string map {X 0} [dict get $pattern inputs]]]"
  puts $file "outputs [string reverse [string tolower [dict get $pattern outputs]]]"
  puts $file "load [state_vector $pattern load $chain_bits $register_bits]"
  puts $file "unload [state_vector $pattern unload $chain_bits $register_bits]"
}
puts $file "done"
close $file

# SIMULATION
set file_list $work_dir/files.f
write_file_list $file_list $models [concat $sources [list $here/scan_capture_rtl_tb.sv]]
set file [open $file_list a]
puts $file "+incdir+[file normalize $work_dir]"
close $file
set log $work_dir/simulation.log
set observed $work_dir/rtl_state.txt
lassign [run_simulation $test $command $file_list [list +data=$data +observed=$observed] $log $limit_s] status seconds

# VERDICT
# A miss is printed with the netlist flop that holds the bit.
set text [read_log $log]
set misses {}
foreach {- bit expected actual} [regexp -all -inline -line {^miss reset bit (\d+) expected (\S) rtl (\S)$} $text] {
  lappend misses "reset: [dict get $flop_of $bit] resets to $expected by its name, RTL $actual"
}
foreach {- number bit expected actual} [regexp -all -inline -line {^miss pattern (\S+) bit (\d+) expected (\S) rtl (\S)$} $text] {
  set name [expr {[dict exists $flop_of $bit] ? [dict get $flop_of $bit] : "RTL bit $bit"}]
  lappend misses "pattern $number: $name expected $expected, RTL $actual"
}
foreach {- number index expected actual} [regexp -all -inline -line {^miss pattern (\S+) output (\d+) expected (\S) rtl (\S)$} $text] {
  lappend misses "pattern $number: output [lindex $output_names $index] expected $expected, RTL $actual"
}
if {[llength $misses] > 0} {
  set file [open $work_dir/misses.txt w]
  puts $file [join $misses \n]
  close $file
}
set summary "[llength $pattern_list] patterns of $patterns on the RTL of $design\
  ([expr {$memory_patterns ? "$memory_patterns memory patterns in file order from [llength $macros] macros cleared as\
  the memory BIST leaves them, " : ""}][expr {$shift_patterns ? "$shift_patterns chain tests left out, " : ""}][dict size $flop_of] flops mapped,\
  [tcl::mathop::+ 0 {*}[dict values $reset_of]] of them inverted,\
  $removed_bits RTL bits without a flop (removed_registers.txt), gate test enables on $gate_enable_pin,\
  out_data\[7:0\] [expr {$chain_output_in_capture ? "from the chains" : "functional"}] in capture)"
if {$status != 0 || ![regexp -line {^SCAN CAPTURE RTL PASS: (.*)$} $text -> result]} {
  regexp -line {SCAN CAPTURE RTL FAIL: (.*)$} $text -> result
  verdict_fail $test "exit $status, [expr {[info exists result] ? $result : "no verdict from the bench"}];\
    $summary[expr {[llength $misses] ? "; first miss [lindex $misses 0], up to 20 a pattern in $work_dir/misses.txt" : ""}], see $log"
}
verdict_pass $test "$result; $summary, simulated in $seconds s"
