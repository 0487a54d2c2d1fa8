# Picture of the functional ECO's new cells and their neighbourhood

set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
  if {[string match $::env(PICTURE_CELLS) [$inst getName]]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $boxes] == 0} {
  error "no instance matches $::env(PICTURE_CELLS)"
}

# The window reaches 10 um past the new cells on every side
set margin [expr {10 * $dbu}]
set x0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin) / double($dbu)}]
set y0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin) / double($dbu)}]
set x1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin) / double($dbu)}]
set y1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin) / double($dbu)}]

select -type Inst -name $::env(PICTURE_CELLS) -highlight 0
# Wires would hide the cells, so every routing layer is left out
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -area [list $x0 $y0 $x1 $y1] -width 700 {*}$hidden $::env(PICTURE_PNG)
puts "picture: [llength $boxes] cells in ([format %.1f $x0], [format %.1f $y0]) to ([format %.1f $x1], [format %.1f $y1]) um"
