-f rtl/files.f
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x64.sv
tb/txs_port_checker.sv
tb/txs_ring_checker.sv
tb/txs_sampler_tb.sv
