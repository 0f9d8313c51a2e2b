# Kit ECO database against its start: no banned cell left, every macro and slice where it was

set failures 0
proc fail { message } {
  global failures
  incr failures
  puts "FAIL: $message"
}

proc open_db { path } {
  if { ![file exists $path] } {
    puts "FAIL: $path not found"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  if { [$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL" } {
    puts "FAIL: $path holds no design"
    exit 1
  }
  return [[$db getChip] getBlock]
}

# banned cells, as the kit update's generator wrote them
set banned_path $::env(ECO_CHECK_BANNED)
if { ![file exists $banned_path] } {
  puts "FAIL: $banned_path not found"
  exit 1
}
set channel [open $banned_path]
set banned [dict create]
foreach line [split [read $channel] "\n"] {
  if { [string match "#*" $line] || [llength $line] == 0 } {
    continue
  }
  dict set banned [lindex $line 0] 1
}
close $channel
if { [dict size $banned] == 0 } {
  puts "FAIL: $banned_path lists no banned cells"
  exit 1
}

set block [open_db $::env(ECO_CHECK_DB)]
set start [open_db $::env(ECO_CHECK_START)]

# banned masters
set offenders {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $banned $master] } {
    lappend offenders "[$inst getName] ($master)"
  }
}
if { [llength $offenders] > 0 } {
  fail "[llength $offenders] instances of banned cells, for example [lrange $offenders 0 9]"
}

# macros and hardened blocks, by name, master, place and orientation
set macros 0
set kinds [dict create]
set misplaced {}
set missing {}
foreach start_inst [$start getInsts] {
  if { ![[$start_inst getMaster] isBlock] } {
    continue
  }
  incr macros
  dict incr kinds [[$start_inst getMaster] getName]
  set name [$start_inst getName]
  set inst [$block findInst $name]
  if { $inst eq "NULL" || [[$inst getMaster] getName] ne [[$start_inst getMaster] getName] } {
    lappend missing "$name ([[$start_inst getMaster] getName])"
    continue
  }
  set was "[$start_inst getLocation] [$start_inst getOrient]"
  set now "[$inst getLocation] [$inst getOrient]"
  if { $was ne $now } {
    lappend misplaced "$name at {$now}, was {$was}"
  }
}
if { $macros == 0 } {
  fail "the start database $::env(ECO_CHECK_START) has no macros to compare"
}
if { [llength $missing] > 0 } {
  fail "[llength $missing] macros of the start database missing, for example [lrange $missing 0 9]"
}
if { [llength $misplaced] > 0 } {
  fail "[llength $misplaced] macros moved or turned, for example [lrange $misplaced 0 9]"
}

if { $failures > 0 } {
  exit 1
}
set tally [join [lmap {kind count} $kinds { string cat "$count $kind" }] ", "]
puts "PASS: [llength [$block getInsts]] instances of $::env(ECO_CHECK_DB) hold none of\
  [dict size $banned] banned cells, and its $macros macros ($tally) are where $::env(ECO_CHECK_START)\
  has them"
