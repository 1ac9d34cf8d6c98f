rtl/models/fakeram_256x128.sv
rtl/common/ept_clock_gate.sv
rtl/common/ept_sram.sv
rtl/common/ept_sram_gated.sv
rtl/tile/ept_bank_pair.sv
rtl/tile/ept_bank_group.sv
rtl/tile/ept_request_station.sv
rtl/tile/ept_return_station.sv
rtl/tile/ept_row_store.sv
rtl/tile/ept_free_list.sv
rtl/tile/ept_stager.sv
rtl/tile/ept_mem_if.sv
rtl/tile/ept_store.sv
tests/unit/store/ept_store_tb.sv
build/checks/cells/asap7_cells.v
