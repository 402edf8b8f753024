# ============================================================================
# canonicalize.tcl
# Parameter cleanup on the boxed partitions
# ============================================================================

# read_slang hands the generate variables of a boxed module to its instances
# as parameters. The partition has no parameters and is placed without
# overrides, so every one of them is removed before the netlist is written.
set dump [tee -q -s result.string dump t:vbf_partition]
set names {}
foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:vbf_partition
}
