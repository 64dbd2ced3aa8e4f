# Power grid: M1 and M2 rails, M5 straps over cells and macros, M8 and M9 mesh with the supply pins on M9
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 7.2 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Via arrays above M5
# pdngen's default V6 arrays stand 34 nm apart and its V8 arrays break the wire rules, so both get a wider cut pitch.
# A stack from a 0.12 um M5 strap to a 1.6 um M8 strap left M6 pads 1.6 um tall, against the kit's 640 nm limit on
# the width of M6 (run 5, 299 markers), so the stacks under M8 keep six rows of cuts. With a third of the cuts the
# static drop of run 5's layout rose from 2.01% to 2.53% on VDD and from 2.28% to 2.80% on VSS, over the 2.5% limit,
# so the M8 straps stand 7.2 um apart rather than 10.8, which brought it to 1.94% and 2.15%.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Bank SRAMs
# Their supply pins are M4 stripes across the whole macro, and the core's M5 straps cross them.
define_pdn_grid -name bank_sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {0 0 0 0}
add_pdn_connect -grid bank_sram -layers {M4 M5}

# Reorder SRAMs
# They draw the most current per area, so each gets its own M5 straps, at least two per net.
define_pdn_grid -name reorder_sram -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {0 0 0 0}
add_pdn_stripe -grid reorder_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid reorder_sram -layers {M4 M5}
add_pdn_connect -grid reorder_sram -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6

pdngen

# Every supply pin on the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
    }
}
