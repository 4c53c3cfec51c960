rtl/common/wfd_pkg.sv
rtl/adc/adc_pkg.sv
rtl/eth/eth_pkg.sv
rtl/adc/adc_align.sv
rtl/adc/adc_capture.sv
rtl/adc/adc_group.sv
rtl/adc/adc_monitor.sv
rtl/adc/adc_spi.sv
rtl/adc/adc_trainer.sv
rtl/adc/ddr_input_x2.sv
rtl/adc/edge_clock_divider.sv
rtl/adc/edge_clock_sync.sv
rtl/adc/input_delay.sv
rtl/common/async_fifo.sv
rtl/common/stream_slice.sv
rtl/common/pulse_sync.sv
rtl/common/reset_sync.sv
rtl/common/sync_bit.sv
rtl/common/word_handshake.sv
rtl/das/das_core.sv
rtl/das/das_lane.sv
rtl/das/das_side.sv
rtl/das/pass_control.sv
rtl/das/record_adc.sv
rtl/das/record_buffers.sv
rtl/das/record_cells.sv
rtl/das/record_channel.sv
rtl/das/record_ram.sv
rtl/env/envelope.sv
rtl/env/envelope_root.sv
rtl/env/gates.sv
rtl/eth/arp_responder.sv
rtl/eth/ddr_in.sv
rtl/eth/ddr_out.sv
rtl/eth/eth_core.sv
rtl/eth/eth_port.sv
rtl/eth/icmp_echo.sv
rtl/eth/image_tx.sv
rtl/eth/mac_rx.sv
rtl/eth/mac_tx.sv
rtl/eth/mdio_master.sv
rtl/eth/packet_buffer.sv
rtl/eth/ram_fifo.sv
rtl/eth/reg_master.sv
rtl/eth/reg_protocol.sv
rtl/eth/rgmii_rx.sv
rtl/eth/rgmii_tx.sv
rtl/eth/udp_rx.sv
rtl/eth/udp_tx.sv
rtl/flash/flash_port.sv
rtl/flash/flash_spi.sv
rtl/pdg/carry_chain.sv
rtl/pdg/delay_lane.sv
rtl/pdg/delay_tracker.sv
rtl/pdg/geometry_converter.sv
rtl/pdg/path_delay_gen.sv
rtl/pdg/root_remainder.sv
rtl/pdg/root_step.sv
rtl/pdg/setup_engine.sv
rtl/regs/reg_bank.sv
rtl/seq/fire_sequencer.sv
rtl/sram/sram_bank.sv
rtl/sram/sram_cdc_pulse.sv
rtl/sram/sram_cells.sv
rtl/sram/sram_copy_fifo.sv
rtl/sram/sram_copy_lane.sv
rtl/sram/sram_copy_writes.sv
rtl/sram/sram_fifo_control.sv
rtl/sram/sram_frame_output.sv
rtl/sram/sram_frame_reader.sv
rtl/sram/sram_ooc_top.sv
rtl/sram/sram_peak.sv
rtl/sram/sram_peak_banks.sv
rtl/sram/sram_peak_merge.sv
rtl/sram/sram_peak_packets.sv
rtl/sram/sram_pins.sv
rtl/sram/sram_pixel_input.sv
rtl/sram/sram_reset_control.sv
rtl/sram/sram_row_fifo.sv
rtl/sram/sram_snapshot.sv
rtl/sram/sram_snapshot_banks.sv
rtl/sram/sram_snapshot_packets.sv
rtl/sram/sram_snapshot_port.sv
rtl/sram/sram_subsystem.sv
rtl/sram/sram_sum_fifo.sv
rtl/top/clock_reset.sv
rtl/top/wfd_top.sv
