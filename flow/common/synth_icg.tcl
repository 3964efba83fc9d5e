# CLOCK GATES
# Each aps_icg instance becomes one ICGx1 before flattening, so that no latch
# or AND gate of the behavioural model reaches the netlist. read_slang names a
# module after each instance, so the cells get back their plain type first.
chtype -set aps_icg {t:aps_icg$*}
techmap -map $::env(PROJECT_DIR)/flow/common/aps_icg_map.v
hierarchy -top $::env(DESIGN_NAME)
select -assert-none {t:aps_icg*}
