# Hand-off abstract
# Every routing layer that the block uses is blocked over its whole area,
# so the chip routes over the block on TopMetal2 only.

read_db $::env(HANDOFF_DB)
set lef $::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/work/$lef
file rename -force $::env(HANDOFF_DIR)/work/$lef $::env(HANDOFF_DIR)/$lef
