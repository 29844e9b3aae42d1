# Mahseer-GPL power intent

# Always-on domain
# The top's logic, the clamps and slices 0 to 3 run from VDD.
create_power_domain PD_TOP -elements {.}

# Switched domain
# Slices 4 to 7 run from VDD_SW, which a board regulator switches, so the
# die has no switch cells. Both supplies have the same voltage and VSS is
# shared in metal, so there are no level shifters.
create_power_domain PD_SWITCHED -elements {u_slice4 u_slice5 u_slice6 u_slice7}

# Isolation
# Every output of a switched slice passes a clamp of the RTL (mahseer_clamp,
# an AND gate per signal that drives 0 while its enable is low). The clamps
# are ordinary cells of PD_TOP, so no isolation strategy is declared and no
# tool adds isolation cells.

# Supplies
# The router's UPF reader takes domains only, so the power grid scripts
# connect VDD, VDD_SW and VSS: VDD to PD_TOP, VDD_SW to PD_SWITCHED and VSS
# to both.
