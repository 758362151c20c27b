# RTL package sizes

# Read a size from the RTL's common package, such as SLICE_CHAINS
proc package_value {name} {
  set file [open rtl/common/tse_pkg.sv]
  set text [read $file]
  close $file
  if {![regexp "localparam\\s+int\\s+$name\\s*=\\s*(\\d+)\\s*;" $text -> value]} {
    error "rtl/common/tse_pkg.sv sets no plain number $name"
  }
  return $value
}
