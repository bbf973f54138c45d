# Misses that the pending list names
#
# A check item that misses its target stands as a listed miss when the row of
# signoff/pending that the item names gives the very figure that the check prints. The
# item then prints MISS and is not counted as a failure. A figure that moves, better or
# worse, fails again until the row is mended, and so does a row that is taken out.

proc listed_miss {row figure} {
  set file signoff/pending
  if {[info exists ::env(PENDING_FILE)] && $::env(PENDING_FILE) ne ""} {
    set file $::env(PENDING_FILE)
  }
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    if {[lindex [split $line " "] 0] eq $row && [string first $figure $line] >= 0} {
      return 1
    }
  }
  return 0
}
