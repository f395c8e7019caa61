# Power grid
#
# The block's pins are the TopMetal1 straps, which the chip feeds from its
# TopMetal2. At about 100 mW (some 85 mA a rail, 0.03 uA/um2 over the cells)
# the drop stays far under the limit of 3% (36 mV at 1.2 V). A Metal1 rail
# (0.31 ohm/um) fed every 100.8 um from both ends drops i r L^2 / 8, under
# 0.1 mV. Each stack from a rail to TopMetal1 passes about 11 uA through four
# levels of 20 ohm cuts, under 1 mV even with one cut a level. A 4 um
# TopMetal1 strap (0.005 ohm/um) fed at least every 200 um adds under 0.1 mV,
# and a 2.1 um Metal5 strap over an SRAM (0.05 ohm/um) fed every 100.8 um adds
# under 1 mV at 5 mA an SRAM. The pitches are therefore set by other needs:
# TopMetal1 at 100.8 um puts seven straps of each net over every SRAM, and the
# Metal5 pitch of 21.42 um over the SRAMs is set by their pins.
#
# Metal5 straps lie over the SRAMs only. pdngen cannot join Metal1 rails to
# Metal5 straps that run parallel to them, and the rails need none, since the
# stacks at each TopMetal1 strap feed them directly.

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 100.8 -offset 20.0 -spacing 46.4 -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
#
# Straps of each net every 21.42 um, centred from 7.56 um above the macro's
# lower edge, cross every VDD!, VDDARRAY! and VSS! pin in both orientations,
# the 64x64's short VDDARRAY! (45.5 to 64.4 um in R0, 0 to 18.9 um in MX)
# included. The grid's check in hooks/post_pdn.tcl confirms it shape by shape.
define_pdn_grid -name sram -macro -voltage_domains CORE -halo {2.0 2.0} \
  -cells $::env(PSCH_SRAM_MASTERS)
add_pdn_stripe -grid sram -layer Metal5 -width 2.1 -pitch 21.42 -offset 7.56 -spacing 8.61 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
