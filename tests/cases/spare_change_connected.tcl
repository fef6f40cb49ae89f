# Spares taken into use as a change list says

read_db $::env(SPARE_CASE_DB)
set block [ord::get_db_block]

# Read the list
# The case lists hold no quoted fields, so a plain split on commas is enough.
set file [open $::env(SPARE_CASE_LIST)]
set rows {}
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq "" || [string match "#*" $line] || [string match "instance,*" $line]} {
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] != 5} {
    error "case list line '$line' has [llength $fields] fields, not 5"
  }
  lappend rows $fields
}
close $file

# Move each listed pin onto its net, making the new nets
# The database refuses to disconnect a pin of a dont_touch cell or net, so dont_touch is lifted from the
# spares, which a change need not keep, and lifted from the tie nets only for the edit.
set moved 0
set created {}
set lifted {}
foreach row $rows {
  lassign $row name kind group function connections
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  $inst setDoNotTouch 0
  foreach connection [regexp -all -inline {\S+} $connections] {
    lassign [split $connection =] pin target
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$inst getName] has no pin $pin"
    }
    set net [$block findNet $target]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $target]
      lappend created $target
    }
    set old [$iterm getNet]
    if {$old eq $net} {
      continue
    }
    if {$old ne "NULL" && [$old isDoNotTouch]} {
      $old setDoNotTouch 0
      lappend lifted $old
    }
    $iterm disconnect
    $iterm connect $net
    incr moved
  }
}
foreach net [lsort -unique $lifted] {
  $net setDoNotTouch 1
}
puts "Connected: [llength $rows] spares, $moved pins moved, [llength $created] new nets\
  ([join $created {, }]), from $::env(SPARE_CASE_LIST)"
write_db $::env(SPARE_CASE_OUT)
