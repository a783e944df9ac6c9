# The platform gives M8 and M9 no resistance, and the grid analysis of the final report stops on
# them (PSM-0021). Their values come from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Cut resistances (ohm) of the platform's RC settings, which the extraction rules leave out. With
# them the final SPEF matches the extraction of sign-off.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
