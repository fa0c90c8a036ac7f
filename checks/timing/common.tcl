proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing or empty input: $path"
  }
}

# rows of cells under a header, each column as wide as its widest cell
proc format_table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set lines {}
  foreach row [list $header [lmap width $widths {string repeat - $width}] {*}$rows] {
    set line {}
    foreach cell $row width $widths {
      lappend line [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $line "  "]]
  }
  return [join $lines \n]
}
