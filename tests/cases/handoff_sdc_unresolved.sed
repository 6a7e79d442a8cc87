0,/-reference_pin \[get_pins {/s//-reference_pin [get_pins {missing./
$a source srp_ports.sdc
