# ============================================================================
# route.tcl
# Detailed routing on Metal1 to Metal5
# ============================================================================

source [file dirname [info script]]/common.tcl

read_stage grt
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
read_guides $pnr_dir/grt.guide

set start [clock seconds]
detailed_route \
    -output_drc $report_dir/route.drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
puts "PNR: detailed routing took [expr {[clock seconds] - $start}] s"

check_antennas -report_file $report_dir/route.antenna.rpt

write_stage route
