# reStructuredText simple table, the first row being the header
proc rst_table {rows} {
  set widths {}
  foreach row $rows {
    set column 0
    foreach cell $row {
      set width [string length $cell]
      if {$column >= [llength $widths]} {
        lappend widths $width
      } elseif {$width > [lindex $widths $column]} {
        lset widths $column $width
      }
      incr column
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule]
  foreach row $rows {
    lappend lines [string trimright [join [lmap cell $row width $widths { format %-*s $width $cell }] "  "]]
    if {[llength $lines] == 2} {
      lappend lines $rule
    }
  }
  lappend lines $rule
  return [join $lines \n]
}
