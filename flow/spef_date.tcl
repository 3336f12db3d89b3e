# write_spef puts the time of writing into the *DATE line, so that two extractions of one layout differ; the line is
# written with a fixed text instead, and the rest of the file is left as it is
proc spef_without_date {text} {
  if {![regsub {\n\*DATE "[^"\n]*"} $text "\n*DATE \"not recorded\"" text]} {
    utl::error FLW 604 "SPEF text has no *DATE line"
  }
  return $text
}

proc write_spef_text {file text} {
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}
