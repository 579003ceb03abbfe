# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The rails on M1 and M2 are lifted by thin M5 straps straight to the M8 and M9 mesh, which carries
# the block's supply pins. M6 and M7 stay free for signals and the stub bus.
# The mesh has each rail every 10.8 um on M8 and on M9, evenly interleaved. At 21.6 um the top rows
# lay 20 um from the nearest VDD strap on M8 and the register files' M5 straps ran up to 10.8 um to
# reach one, which left 4.96% of static drop on VDD against a limit of 2.5%. The M5 straps stand
# every 5.4 um of each rail, so that no cell is more than 2.7 um of M1 and M2 rail from one: the stub
# bands along the north and south edges draw the most current per row.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The default via arrays of these stacks break the cut spacing rules of V6 and V8, so their
# cut pitch is widened. The M5-to-M8 stacks keep at most six rows of cuts: their M6 landing pad
# then stands 0.44 um tall, within the 0.64 um that M6 allows across its direction (M6.W.2), and the
# V6 and V7 arrays have the same rows, so that the M7 pad encloses every V7 cut (V7.M7.EN.1).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# register file grid
# The macros' supply pins are M4 stripes across their width, reached by M5 straps that are
# tied to the M8 mesh above. The register files draw most of the block's power, so their straps
# stand every 1.2 um of each rail, evenly interleaved, and clear of the macros' edges.
set ram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $ram_masters} {
    lappend ram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name rams -macro -cells $ram_masters -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.48 -pitch 1.2 -offset 0.3
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6

# M8 and M9 have no resistance in the platform, which stops the grid analysis, so they take the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
