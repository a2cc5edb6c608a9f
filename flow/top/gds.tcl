# edu_top GDS with the partitions, SRAMs and cells merged in

read_db $::env(FINAL_DB)
write_gds -tech $::env(GDS_TECH) -cells $::env(GDS_CELLS) -allow_empty $::env(GDS_ALLOW_EMPTY) $::env(GDS_FILE)
