# writes small sign-off reports: OUT, then NAME=PERCENT for a level whose rails both drop by that
# share, or NAME=none for a report whose run left the ir check out
set folder [lindex $argv 0]
file mkdir $folder
foreach entry [lrange $argv 1 end] {
  lassign [split $entry =] name drop
  set file [open $folder/$name.json w]
  if {$drop eq "none"} {
    puts $file "{\"name\": \"$name\", \"verdict\": \"PARTIAL\", \"not_run\": \[\"ir\"\], \"figures\": {}, \"checks\": {}}"
  } else {
    set status [expr {$drop <= 5.0 ? "pass" : "fail"}]
    set items {}
    foreach net {VDD VSS} {
      lappend items "{\"name\": \"drop/$net\", \"status\": \"$status\", \"text\": \"$drop % (at most 5), 1 mV at x (0, 0)\"}"
    }
    puts $file "{\"name\": \"$name\", \"verdict\": \"FAIL\", \"not_run\": \[\], \"figures\": {\"ir_drop_pct\": $drop},\
      \"checks\": {\"ir\": {\"status\": \"$status\", \"items\": \[[join $items {, }]\], \"figures\": {}, \"notes\": \[\]}}}"
  }
  close $file
}
