read_db $::env(STAGE_DATABASE)

set file [open $::env(STAGE_CELLS) w]
foreach instance [[ord::get_db_block] getInsts] {
  puts $file "[$instance getName] [[$instance getMaster] getName]"
}
close $file
