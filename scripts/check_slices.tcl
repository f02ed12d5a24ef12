source flow/settings.tcl
source flow/common.tcl
set odb_file $::env(CHECK_ODB)
set out_dir $::env(CHECK_DIR)
set limit 2

read_db $odb_file
file mkdir $out_dir
source flow/slice_sites.tcl

# distances as the placement script measures them
report_slice_distance $out_dir/slice_distance.rpt $limit

# judge the lane, copy and east port registers
set judged {data acc hold copy port_data}
set lanes [expr {$slice_bits / 8}]
set expected [dict create data $slice_bits acc [expr {$slice_bits * $acc_columns}] \
  hold [expr {$slice_bits * $acc_columns}] copy [expr {$acc_columns * $lanes / 8 * 64}] port_data $slice_bits]
set count [dict create]
set worst [dict create]
set beyond {}
set report [open $out_dir/slice_distance.rpt r]
gets $report
while {[gets $report line] >= 0} {
  lassign [split $line \t] name site_row row rows_off
  if {![regexp {\.(data|acc|hold|copy|coef_byte|queue|port_data)_q} $name -> kind]} {
    continue
  }
  dict incr count $kind
  if {![dict exists $worst $kind] || $rows_off > [dict get $worst $kind]} {
    dict set worst $kind $rows_off
  }
  if {$kind in $judged && $rows_off > $limit} {
    lappend beyond "$name: row $row, site row $site_row, $rows_off rows off"
  }
}
close $report

set failed 0
foreach kind $judged {
  set found [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
  if {$found != [dict get $expected $kind]} {
    puts "FAIL: found $found ${kind}_q registers at scripted sites, expected [dict get $expected $kind]"
    set failed 1
  }
}
foreach failure [lrange $beyond 0 19] {
  puts "FAIL: $failure"
}
if {[llength $beyond]} {
  set failed 1
}

set total 0
set maximum 0
foreach kind $judged {
  if {[dict exists $count $kind]} {
    incr total [dict get $count $kind]
    set maximum [expr {max($maximum, [dict get $worst $kind])}]
  }
}
foreach kind [dict keys $count] {
  puts [format "%-10s %6d registers, worst %d rows%s" $kind [dict get $count $kind] [dict get $worst $kind] \
    [expr {$kind in $judged ? "" : " (placed by the script, not judged)"}]]
}
puts "slice placement: $total registers judged, maximum distance $maximum rows, [llength $beyond] beyond $limit rows"
if {$failed} {
  exit 1
}
