rtl/clock_gate.v
rtl/synchronizer.v
rtl/reset_synchronizer.v
rtl/sram_64x256.v
rtl/sram_256x64.v
rtl/sram_256x128.v
rtl/fifo_ram_128x64.v
rtl/classifier_popcount.v
rtl/classifier_prefix_parity.v
rtl/scheduler_end_finder.v
rtl/decimal_csa_tree.v
rtl/decimal_prefix_or.v
rtl/timestamp_count_scan.v
rtl/stream_ingress.v
rtl/beat_buffer.v
rtl/byte_classifier.v
rtl/field_scheduler.v
rtl/field_aligner.v
rtl/decimal_converter.v
rtl/timestamp_parser.v
rtl/result_fifo.v
rtl/output_merger.v
rtl/register_port.v
rtl/control_registers.v
rtl/table_loader.v
rtl/spare_group.v
rtl/galeforce_pce.v
