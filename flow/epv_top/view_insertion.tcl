# Clock tree arcs of the partitions' timing views, read by the top's clock steps
#
# A view written from a partition's tree or routed database has min_ and max_clock_tree_path arcs on
# its clock pin, which give the earliest and latest arrival at its registers. A view written before the
# tree has none (write_views.tcl drops them), and the top would balance its branch to a partition
# that then clocks its registers a whole tree late (design review R24), so such a view is an error.

# the view of a partition master at one corner (slow or fast)
proc view_path {master corner} {
  return $::env(VIEW_DIR)/${master}_${corner}.lib
}

# rising-edge clock tree arcs of a view in ps, as {min max}
proc view_insertion {master corner} {
  set path [view_path $master $corner]
  set stream [open $path]
  set text [read $stream]
  close $stream
  set scale 1.0
  if {[regexp {time_unit\s*:\s*"1ns"} $text]} {
    set scale 1000.0
  }
  set found {}
  foreach side {min max} {
    set values {}
    foreach {match body} [regexp -all -inline "timing_type : ${side}_clock_tree_path;(.*?)\n      \}" $text] {
      if {[regexp {cell_rise\([^)]*\)\s*\{\s*values\("([0-9.eE+-]+)"\)} $body -> value]} {
        lappend values [expr {$value * $scale}]
      }
    }
    if {[llength $values]} {
      dict set found $side [tcl::mathfunc::$side {*}$values]
    }
  }
  if {[dict size $found] != 2} {
    utl::error FLW 981 "clock: $path has no clock tree arcs: write the partition's views from its tree or routed database before the top's tree is built"
  }
  return [list [dict get $found min] [dict get $found max]]
}

# every partition master of the block, each view checked at both corners; returns
# {master {corner {min max}}}
proc partition_insertions {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [dict exists $found [$master getName]]} {
      continue
    }
    foreach corner {slow fast} {
      set arcs [view_insertion [$master getName] $corner]
      dict set found [$master getName] $corner $arcs
      file stat [view_path [$master getName] $corner] info
      utl::info FLW 979 [format "clock: %s %s view (%s) inserts %.1f to %.1f ps" [$master getName] $corner \
        [clock format $info(mtime) -format "%Y-%m-%d %H:%M" -gmt 1] {*}$arcs]
    }
  }
  return $found
}
