# Extraction of the routed top, one parasitics file for each corner

# The rules give nominal RC. The slow corner reads maximum RC and the fast
# corner minimum RC, as the extraction corners scale capacitance, so each
# corner gets a copy with its own capacitance unit. Write the database first,
# since extraction drops the router's patches.
proc extract_corners {stem} {
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner 1
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef $stem.spef
  set input [open $stem.spef]
  set text [read $input]
  close $input
  foreach {corner scale} $::env(TOP_CORNER_CAP_SCALE) {
    if {![regsub -line {^\*C_UNIT\s+([0-9.]+)\s+(\w+)$} $text "*C_UNIT $scale \\2" scaled]} {
      error "extract.tcl: no C_UNIT line in $stem.spef"
    }
    set output [open ${stem}_$corner.spef w]
    puts -nonewline $output $scaled
    close $output
    read_spef -corner $corner ${stem}_$corner.spef
  }
}
