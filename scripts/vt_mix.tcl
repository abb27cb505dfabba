# exit 0: SLVT within its share at each level and overall; 1: over it; 2: could not run
set slvt_limit_pct 28.0
set flavors {LVT RVT SLVT}

proc cannot_run {message} {
  puts "vt_mix: cannot run: $message"
  exit 2
}

# cells of one database by flavor, with taps and fill, and macros, apart
proc count_cells {path} {
  if {![file readable $path]} {
    cannot_run "$path is missing"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    cannot_run "$path: $message"
  }
  set block [[$db getChip] getBlock]
  set counts [dict create name [$block getName] LVT 0 RVT 0 SLVT 0 physical 0]
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr macros $name
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
              || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
      dict incr counts physical
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> suffix]} {
      dict incr counts [dict get {L LVT R RVT SL SLVT} $suffix]
    } else {
      cannot_run "[$inst getName] is a $name, of no known threshold flavor"
    }
  }
  dict set counts macros $macros
  return $counts
}

proc report_row {label counts} {
  global flavors slvt_limit_pct
  set cells 0
  foreach flavor $flavors {
    incr cells [dict get $counts $flavor]
  }
  if {$cells == 0} {
    cannot_run "$label has no standard cells"
  }
  set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
  set line [format "%-28s %8d" $label $cells]
  foreach flavor $flavors {
    append line [format " %8d %5.1f%%" [dict get $counts $flavor] [expr {100.0 * [dict get $counts $flavor] / $cells}]]
  }
  append line [format " %9d" [dict get $counts physical]]
  puts $line
  return [expr {$share <= $slvt_limit_pct}]
}

foreach variable {VT_BANK_ODB VT_TOP_ODB} {
  if {![info exists ::env($variable)]} {
    cannot_run "$variable is not set"
  }
}
set bank [count_cells $::env(VT_BANK_ODB)]
set top [count_cells $::env(VT_TOP_ODB)]

# the whole design counts the top's own cells and each placed copy of the bank
set bank_name [dict get $bank name]
set copies [expr {[dict exists $top macros $bank_name] ? [dict get $top macros $bank_name] : 0}]
if {$copies == 0} {
  cannot_run "$::env(VT_TOP_ODB) holds no instance of $bank_name"
}
set whole [dict create physical 0]
foreach key [concat $flavors physical] {
  dict set whole $key [expr {[dict get $top $key] + $copies * [dict get $bank $key]}]
}

puts "bank: $::env(VT_BANK_ODB)"
puts "top:  $::env(VT_TOP_ODB)"
puts "macros left out: bank [dict get $bank macros], top [dict get $top macros]"
puts [format "%-28s %8s %15s %15s %15s %9s" level cells LVT RVT SLVT taps/fill]
set passed 1
foreach {label counts} [list $bank_name $bank "[dict get $top name] own cells" $top \
                          "whole ($copies x $bank_name + top)" $whole] {
  if {![report_row $label $counts]} {
    puts "FAIL vt_mix: SLVT of $label is over $slvt_limit_pct% of its cells"
    set passed 0
  }
}
if {!$passed} {
  exit 1
}
puts "PASS vt_mix: SLVT at most $slvt_limit_pct% of cells at each level and overall"
