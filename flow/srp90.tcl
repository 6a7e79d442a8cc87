# floorplan
# the pins stay where release 1.2 has them
set pin_table flow/srp_pins.tsv
