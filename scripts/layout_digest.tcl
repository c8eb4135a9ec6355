# Writes the DEF of one stage's database and a list of its global-route guides, for scripts/layout_digest.
read_db $::env(DIGEST_DB)
write_def $::env(DIGEST_OUT).def
set channel [open $::env(DIGEST_OUT).guides w]
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $channel "[$net getName] [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $channel
