# Placement legality and supply check

source [file dirname [info script]]/load.tcl

set layout_def $build/place.def
if {[info exists ::env(LAYOUT_DEF)]} {
  set layout_def $::env(LAYOUT_DEF)
}
read_def $layout_def
set block [ord::get_db_block]
set passed 0
set failed 0

proc verdict {ok text} {
  if {$ok} {
    puts "PASS $text"
    incr ::passed
  } else {
    puts "FAIL $text"
    incr ::failed
  }
}

# check legality of every standard cell
set legal [expr {[catch {check_placement -verbose} message] == 0}]
verdict $legal "placement: every cell legal on its row"

# keep every macro placed, inside the core and clear of the others
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set placed [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED FIXED COVER}}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && \
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set clear 1
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && \
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      set clear 0
    }
  }
  verdict [expr {$placed && $inside && $clear}] \
    "macro [$inst getName]: placed [$inst getPlacementStatus], inside the core $inside, clear of other macros $clear"
}

# count supply pins left without a net
set open_pins 0
set first_open ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$first_open eq ""} {
        set first_open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
verdict [expr {$open_pins == 0}] "supply: $open_pins supply pins without a net $first_open"

puts "layout: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
