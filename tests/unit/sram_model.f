rtl/models/fakeram7_128x64.sv
rtl/models/fakeram_256x64.sv
tests/unit/sram_model_tb.sv
