# Portlandite-CE, flow constraints: the functional set with scan_en and test_mode free

set ::portlandite_test_pins_free 1
source $::env(PORTLANDITE_CONSTRAINTS)/portlandite_func.sdc

# test_mode changes only between modes, and both sign-off modes hold it constant. Its path through the reset
# bypass to every flop's reset pin would otherwise be repaired at the functional clock for nothing.
set_false_path -from [get_ports test_mode] -to [all_registers -async_pins]
