rtl/common/join_pkg.sv
rtl/partition/join_extend_pkg.sv
rtl/partition/join_complex_multiplier.sv
rtl/partition/join_multiplier.sv
rtl/partition/join_schur_unit.sv
tests/unit/schur_g_lead_tb.sv
