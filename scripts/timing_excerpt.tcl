# INPUTS
lassign $argv output layout_commit signoff_report layout_def
set reports [lrange $argv 4 end]
if {[llength $reports] == 0} {
  error "usage: timing_excerpt.tcl OUTPUT LAYOUT_COMMIT SIGNOFF_REPORT LAYOUT_DEF REPORT..."
}

proc read_report {path} {
  set report [open $path]
  set lines [split [read $report] "\n"]
  close $report
  if {![regexp {^Timing report, mode (\w+), corner (\w+)$} [lindex $lines 0] -> mode corner]} {
    error "$path does not begin with a timing report's title"
  }
  set data [dict create mode $mode corner $corner groups {} derates {} setup {} hold {} result "" liberty {} parasitics ""]
  set section ""
  foreach line $lines {
    if {[regexp {^== (.+) ==$} $line -> section]} {
      continue
    }
    switch -- $section {
      "" {
        if {[regexp {^liberty: (\S+)$} $line -> view_path]} {
          dict lappend data liberty $view_path
        } elseif {[regexp {^parasitics: (\S+)$} $line -> view_path]} {
          dict set data parasitics $view_path
        }
      }
      "Derates" {
        if {[string match set_timing_derate* $line]} {
          dict lappend data derates $line
        }
      }
      "Path groups" {
        if {[llength $line] == 7 && [string is double -strict [lindex $line 3]]} {
          dict lappend data groups $line
        }
      }
      "Worst setup paths" - "Worst hold paths" {
        set kind [expr {$section eq "Worst setup paths" ? "setup" : "hold"}]
        if {[regexp {^\s+1\s+(\S+)\s+(\S+) -> (\S+)$} $line -> slack start end]} {
          dict set data $kind [list $slack $start $end]
        }
      }
      "Result" {
        if {[string trim $line] ne ""} {
          dict set data result [string trim $line]
        }
      }
    }
  }
  foreach key {liberty parasitics derates groups setup hold result} {
    if {[dict get $data $key] eq ""} {
      error "$path has no $key"
    }
  }
  return $data
}

set excerpts {}
foreach path $reports {
  lappend excerpts [read_report $path]
}
set derates [lsort -unique [lmap excerpt $excerpts {dict get $excerpt derates}]]
if {[llength $derates] != 1} {
  error "the reports read different derates: $derates"
}

# SIGN-OFF FIGURES
package require json

if {![file isfile $signoff_report]} {
  error "the sign-off report $signoff_report is missing"
}
set channel [open $signoff_report]
set text [read $channel]
close $channel

# The parser skips what is not a token and stops after the first value, so the text is validated
# first and must hold exactly one value.
if {![json::validate $text] || [catch {json::many-json2dict $text} values]} {
  error "$signoff_report is not JSON"
}
if {[llength $values] != 1} {
  error "$signoff_report holds [llength $values] JSON values, not one"
}
set signoff [lindex $values 0]
foreach section {figures inputs} {
  if {[catch {dict get $signoff $section} contents] || [catch {dict size $contents}]} {
    error "$signoff_report has no $section object"
  }
}

# An ECO's report also names the base's final DEF, its frozen start, so the layout's own DEF is
# looked up by its path.
set def_inputs [dict filter [dict get $signoff inputs] script {name hash} {
  expr {[file normalize $name] eq [file normalize $layout_def]}
}]
if {[dict size $def_inputs] != 1} {
  error "$signoff_report names $layout_def as an input [dict size $def_inputs] times, not once"
}
lassign $def_inputs def_name def_hash
if {![regexp {^[0-9a-f]{64}$} $def_hash]} {
  error "$signoff_report: the hash of $def_name is not a sha256: $def_hash"
}
# The DEF is over 100 MB, which sha256sum hashes in a fraction of the time that Tcl would take.
if {[catch {exec sha256sum $layout_def} digest]} {
  error "cannot hash $layout_def: $digest"
}
set layout_hash [lindex $digest 0]
if {$layout_hash ne $def_hash} {
  error "$signoff_report timed $def_name with sha256 $def_hash, but $layout_def has $layout_hash,\
so the two are not of one layout"
}

# The parser gives every value as text (null as the word null), so a figure is held to JSON's
# number grammar. A number written as a string still passes. Tcl reads 1e400 as Inf.
proc is_number {text} {
  return [expr {[regexp {^-?(0|[1-9][0-9]*)(\.[0-9]+)?([eE][+-]?[0-9]+)?$} $text] && abs($text) < Inf}]
}

set signoff_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set figures [dict get $signoff figures]
set comparisons {}
foreach excerpt $excerpts {
  set mode [dict get $excerpt mode]
  set corner [dict get $excerpt corner]
  if {![dict exists $signoff_corners $corner]} {
    error "sign-off has no corner for the reports' corner $corner"
  }
  foreach kind {setup hold} {
    set slack [lindex [dict get $excerpt $kind] 0]
    if {![is_number $slack]} {
      error "the $mode $corner report's worst $kind slack is not a number: $slack"
    }
    set key ${kind}_slack_${mode}_[dict get $signoff_corners $corner]_ns
    if {![dict exists $figures $key]} {
      error "$signoff_report has no figure $key"
    }
    set figure [dict get $figures $key]
    if {![is_number $figure]} {
      error "$signoff_report: the figure $key is not a number: $figure"
    }

    # Rows are marked on the difference as printed, so that the mark agrees with the table.
    set difference [format %+.3f [expr {$slack - $figure}]]
    if {$difference eq "-0.000"} {
      set difference +0.000
    }
    set note [expr {abs($difference) > 0.005 ? "over 5 ps" : ""}]
    lappend comparisons [list $mode $corner $kind $slack [format %.3f $figure] $difference $note]
  }
}

proc literal {text} {
  return "``$text``"
}

# A simple table of reStructuredText, its columns as wide as their longest entry.
proc simple_table {channel header rows} {
  set widths [lmap title $header {string length $title}]
  foreach row $rows {
    set widths [lmap width $widths value $row {expr {max($width, [string length $value])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  puts $channel $rule
  foreach row [concat [list $header] [list {}] $rows] {
    if {$row eq ""} {
      puts $channel $rule
      continue
    }
    puts $channel [string trimright [join [lmap width $widths value $row {format "%-${width}s" $value}] "  "]]
  }
  puts $channel $rule
}

set rst [open $output.new w]
puts $rst ".. Generated by scripts/timing_excerpt.tcl with make timing-excerpt from the reports of make\
timing-reports, so edit the generator and not this file."
puts $rst ""
puts $rst "Hand-off timing reports"
puts $rst "======================="
puts $rst ""
puts $rst "These are excerpts of the hand-off timing reports of the final layout of commit\
[literal $layout_commit]. scripts/timing_reports.tcl (``make timing-reports``) wrote one report for\
each mode and corner (MODE_CORNER.rpt), each in a router session of its own with that\
corner's Liberty files, the finish stage's SPEF for the corner and the mode's constraints, which set\
the derates ([join [lindex $derates 0] {, }]). The sign-off command's timing run is what judges the\
layout. The reports list negative slack but do not fail on it, so they are hand-off documents only."
puts $rst ""

# Kit files are named from the kit's folder, so that its libs.ref views stand apart from other copies.
proc view_name {path} {
  if {[regexp {/ihp-sg13g2/(.+)$} $path -> inside]} {
    return "``$inside``"
  }
  return "``[file tail $path]``"
}

set views [dict create]
foreach excerpt $excerpts {
  set view [list [lmap path [dict get $excerpt liberty] {view_name $path}] [view_name [dict get $excerpt parasitics]]]
  set corner [dict get $excerpt corner]
  if {[dict exists $views $corner] && [dict get $views $corner] ne $view} {
    error "the reports of corner $corner read different views"
  }
  dict set views $corner $view
}
puts $rst "Each corner read these Liberty files of the PDK and this SPEF of the finish stage:"
puts $rst ""
dict for {corner view} $views {
  lassign $view libraries spef
  puts $rst "* $corner: [join $libraries {, }], with $spef"
}
puts $rst ""

puts $rst "Worst paths"
puts $rst "-----------"
puts $rst ""
set rows {}
foreach excerpt $excerpts {
  foreach kind {setup hold} {
    lassign [dict get $excerpt $kind] slack start end
    lappend rows [list [dict get $excerpt mode] [dict get $excerpt corner] $kind $slack [literal $start] [literal $end]]
  }
}
simple_table $rst {Mode Corner Check {Slack (ns)} Startpoint Endpoint} $rows
puts $rst ""

puts $rst "Against sign-off"
puts $rst "----------------"
puts $rst ""
puts $rst "Each report's worst setup and hold slack beside the figure for the same mode and corner in the\
sign-off report [literal $signoff_report], which timed the same final DEF ([literal $def_name], sha256\
[literal $def_hash]). The reports' slow, typ and fast corners are sign-off's slow_1p08V_125C,\
typ_1p20V_25C and fast_1p32V_m40C. The difference is the report's slack minus sign-off's, and rows\
where it exceeds 5 ps either way are marked."
puts $rst ""
simple_table $rst {Mode Corner Check {Report (ns)} {Sign-off (ns)} {Difference (ns)} Note} $comparisons
puts $rst ""

puts $rst "Path groups"
puts $rst "-----------"
puts $rst ""
puts $rst "Worst slack, total negative slack (TNS) and endpoint count of each path group, for setup and\
hold. Clock groups are named after the capturing clock, and ``path_delay`` holds the paths under a\
set_max_delay bound."
puts $rst ""
set rows {}
foreach excerpt $excerpts {
  foreach group [dict get $excerpt groups] {
    lappend rows [list [dict get $excerpt mode] [dict get $excerpt corner] [literal [lindex $group 0]] {*}[lrange $group 1 end]]
  }
}
simple_table $rst {Mode Corner Group {Setup (ns)} {Setup TNS} {Setup ends} {Hold (ns)} {Hold TNS} {Hold ends}} $rows
puts $rst ""

puts $rst "Report results"
puts $rst "--------------"
puts $rst ""
foreach excerpt $excerpts {
  puts $rst "* [dict get $excerpt mode], [dict get $excerpt corner]: [dict get $excerpt result]"
}
close $rst
file rename -force $output.new $output
set marked [llength [lsearch -all -index end -exact $comparisons "over 5 ps"]]
puts "excerpt of [llength $excerpts] reports written to $output, $marked of [llength $comparisons] slacks over 5 ps from sign-off"
