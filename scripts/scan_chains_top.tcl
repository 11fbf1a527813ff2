# Top-level scan chains

set scan_chain_limit 1200

# Read an integer localparam of the package
proc package_value { name } {
  set path $::env(PROJECT_ROOT)/rtl/firefinch_pkg.sv
  set stream [open $path]
  set text [read $stream]
  close $stream
  if { ![regexp "localparam int $name = (\[0-9\]+);" $text -> value] } {
    error "scan: $path declares no integer $name"
  }
  return $value
}
