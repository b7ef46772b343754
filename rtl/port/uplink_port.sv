// One uplink port: virtual output queues in paged SRAM drained into circuit slots.
module uplink_port
  import voq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // CROSSBAR
  input  logic in_valid,
  output logic in_ready,
  input  logic [FLIT_BITS-1:0] in_data,
  input  logic in_head,

  // UPLINK MAC
  output logic ul_valid,
  input  logic ul_ready,
  output logic [FLIT_BITS-1:0] ul_data,
  output logic ul_sop,
  output logic ul_eop,
  output logic [5:0] ul_empty,
  output logic ul_stomp,

  // SLOT
  input  logic slot_open,
  input  logic slot_guard,
  input  logic [5:0] slot_queue,
  input  logic [15:0] slot_cycles_left,

  // CONFIGURATION BUS
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [11:2] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic cfg_reset_done,

  // SCAN
  input  logic scan_en,
  input  logic [PORT_SCAN_CHAINS-1:0] scan_in,
  output logic [PORT_SCAN_CHAINS-1:0] scan_out
);

  // RESET
  // The pin reset is registered once more for the partition's own tree. in_ready and reset-done
  // also follow the pin directly, so they react a cycle sooner.
  logic core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !core_rst_n) begin
      in_ready <= 1'b0;
      cfg_reset_done <= 1'b0;
    end else begin
      in_ready <= 1'b1;
      cfg_reset_done <= 1'b1;
    end
  end

  // Chains are stitched in the layout
  assign scan_out = '0;

  // INGRESS
  logic [8:0] usable_pages;
  logic bist_pending;
  logic bist_finished;
  logic drain_quiet;
  logic ingress_bist;
  logic cut_frame;
  logic flit_present;
  logic store_valid;
  logic store_data_valid;
  logic store_head;
  logic store_last;
  logic [QUEUE_BITS-1:0] store_queue;
  logic [FLIT_BITS-1:0] store_data;
  logic ingress_drop_valid;
  logic [QUEUE_BITS-1:0] ingress_drop_queue;
  logic malformed_valid;

  port_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_head(in_head),
    .usable_pages(usable_pages),
    .bist_pending(bist_pending),
    .drain_quiet(drain_quiet),
    .bist_finished(bist_finished),
    .bist_mode(ingress_bist),
    .cut_frame(cut_frame),
    .flit_present(flit_present),
    .store_valid(store_valid),
    .store_data_valid(store_data_valid),
    .store_head(store_head),
    .store_last(store_last),
    .store_queue(store_queue),
    .store_data(store_data),
    .drop_valid(ingress_drop_valid),
    .drop_queue(ingress_drop_queue),
    .malformed_valid(malformed_valid)
  );

  // BUFFER MANAGER
  logic [8:0] free_pages;
  logic written_valid;
  logic [QUEUE_BITS-1:0] written_queue;
  logic [PAGE_BITS-1:0] written_page;
  logic [2:0] written_bank;
  logic written_head;
  logic written_last;
  logic written_linked;
  logic [PAGE_BITS-1:0] written_link_from;
  logic read_data_valid;
  logic [2:0] read_data_bank;
  logic [PAGE_BITS-1:0] read_data_row;
  logic read_header_valid;
  logic [2:0] read_header_bank;
  logic [PAGE_BITS-1:0] read_header_row;
  logic [BANKS-1:0][FLIT_BITS-1:0] bank_data;
  logic [BANKS-1:0] merge_select;
  logic [FLIT_BITS-1:0] merged_data;
  logic [PAGE_BITS-1:0] end_lookup_page;
  logic [BANKS-1:0] end_lookup_row;
  logic [PAGE_BITS-1:0] link_lookup_page;
  logic [PAGE_BITS-1:0] link_lookup_next;
  logic [QUEUE_BITS-1:0] queue_lookup;
  logic [PAGE_BITS-1:0] queue_head_page;
  logic [2:0] queue_head_bank;
  logic queue_head_valid;
  logic [11:0] queue_flits;
  logic [QUEUE_BITS-1:0] queue_select;
  logic [2:0] queue_register;
  logic [11:0] flits_count;
  logic advance_valid;
  logic [QUEUE_BITS-1:0] advance_queue;
  logic [11:0] advance_count;
  logic advance_cut;
  logic advance_accept;
  logic engine_busy;
  logic [QUEUE_BITS-1:0] engine_queue;
  logic bist_start;
  logic bist_busy;
  logic bist_done;
  logic bist_failed;
  logic [31:0] bist_fail_map;

  buffer_manager u_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .flit_present(flit_present),
    .store_valid(store_valid),
    .store_data_valid(store_data_valid),
    .store_head(store_head),
    .store_last(store_last),
    .store_queue(store_queue),
    .store_data(store_data),
    .free_pages(free_pages),
    .usable_pages(usable_pages),
    .cut_frame(cut_frame),
    .written_valid(written_valid),
    .written_queue(written_queue),
    .written_page(written_page),
    .written_bank(written_bank),
    .written_head(written_head),
    .written_last(written_last),
    .written_linked(written_linked),
    .written_link_from(written_link_from),
    .read_data_valid(read_data_valid),
    .read_data_bank(read_data_bank),
    .read_data_row(read_data_row),
    .read_header_valid(read_header_valid),
    .read_header_bank(read_header_bank),
    .read_header_row(read_header_row),
    .bank_data(bank_data),
    .merge_select(merge_select),
    .merged_data(merged_data),
    .end_lookup_page(end_lookup_page),
    .end_lookup_row(end_lookup_row),
    .link_lookup_page(link_lookup_page),
    .link_lookup_next(link_lookup_next),
    .queue_lookup(queue_lookup),
    .queue_head_page(queue_head_page),
    .queue_head_bank(queue_head_bank),
    .queue_head_valid(queue_head_valid),
    .queue_flits(queue_flits),
    .flits_lookup(queue_select),
    .flits_lookup_count(flits_count),
    .advance_valid(advance_valid),
    .advance_queue(advance_queue),
    .advance_count(advance_count),
    .advance_cut(advance_cut),
    .advance_accept(advance_accept),
    .engine_busy(engine_busy),
    .engine_queue(engine_queue),
    .bist_request(bist_start),
    .ingress_bist(ingress_bist),
    .bist_pending(bist_pending),
    .bist_finished(bist_finished),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_failed(bist_failed),
    .bist_fail_map(bist_fail_map)
  );

  // DRAIN ENGINE
  logic [7:0] drain_rate;
  logic frame_valid;
  logic [QUEUE_BITS-1:0] frame_queue;
  logic [LENGTH_BITS-1:0] frame_bytes;
  logic drain_drop_valid;
  logic [QUEUE_BITS-1:0] drain_drop_queue;
  logic deferral_valid;
  logic [QUEUE_BITS-1:0] deferral_queue;
  logic truncation_valid;
  logic [QUEUE_BITS-1:0] truncation_queue;

  drain_engine u_drain (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .slot_open(slot_open),
    .slot_guard(slot_guard),
    .slot_queue(slot_queue),
    .slot_cycles_left(slot_cycles_left),
    .ul_valid(ul_valid),
    .ul_ready(ul_ready),
    .ul_data(ul_data),
    .ul_sop(ul_sop),
    .ul_eop(ul_eop),
    .ul_empty(ul_empty),
    .ul_stomp(ul_stomp),
    .drain_rate(drain_rate),
    .written_valid(written_valid),
    .written_queue(written_queue),
    .written_page(written_page),
    .written_bank(written_bank),
    .written_head(written_head),
    .written_last(written_last),
    .written_linked(written_linked),
    .written_link_from(written_link_from),
    .read_data_valid(read_data_valid),
    .read_data_bank(read_data_bank),
    .read_data_row(read_data_row),
    .read_header_valid(read_header_valid),
    .read_header_bank(read_header_bank),
    .read_header_row(read_header_row),
    .bank_data(bank_data),
    .merge_select(merge_select),
    .merged_data(merged_data),
    .end_lookup_page(end_lookup_page),
    .end_lookup_row(end_lookup_row),
    .link_lookup_page(link_lookup_page),
    .link_lookup_next(link_lookup_next),
    .queue_lookup(queue_lookup),
    .queue_head_page(queue_head_page),
    .queue_head_bank(queue_head_bank),
    .queue_head_valid(queue_head_valid),
    .queue_flits(queue_flits),
    .advance_valid(advance_valid),
    .advance_queue(advance_queue),
    .advance_count(advance_count),
    .advance_cut(advance_cut),
    .advance_accept(advance_accept),
    .engine_busy(engine_busy),
    .engine_queue(engine_queue),
    .bist_pending(bist_pending),
    .ingress_bist(ingress_bist),
    .bist_finished(bist_finished),
    .drain_quiet(drain_quiet),
    .frame_valid(frame_valid),
    .frame_queue(frame_queue),
    .frame_bytes(frame_bytes),
    .drop_valid(drain_drop_valid),
    .drop_queue(drain_drop_queue),
    .deferral_valid(deferral_valid),
    .deferral_queue(deferral_queue),
    .truncation_valid(truncation_valid),
    .truncation_queue(truncation_queue)
  );

  // COUNTERS
  logic clear_valid;
  logic clear_malformed;
  logic [31:0] counter_data;
  logic [15:0] malformed_count;

  queue_counters u_counters (
    .clk(clk),
    .rst_n(core_rst_n),
    .frame_valid(frame_valid),
    .frame_queue(frame_queue),
    .frame_bytes(frame_bytes),
    .ingress_drop_valid(ingress_drop_valid),
    .ingress_drop_queue(ingress_drop_queue),
    .drain_drop_valid(drain_drop_valid),
    .drain_drop_queue(drain_drop_queue),
    .deferral_valid(deferral_valid),
    .deferral_queue(deferral_queue),
    .truncation_valid(truncation_valid),
    .truncation_queue(truncation_queue),
    .malformed_valid(malformed_valid),
    .clear_valid(clear_valid),
    .clear_queue(queue_select),
    .clear_kind(queue_register),
    .clear_malformed(clear_malformed),
    .read_queue(queue_select),
    .read_kind(queue_register),
    .read_data(counter_data),
    .malformed_count(malformed_count)
  );

  // REGISTERS
  port_registers u_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .drain_rate(drain_rate),
    .bist_start(bist_start),
    .free_pages(free_pages),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_failed(bist_failed),
    .bist_fail_map(bist_fail_map),
    .malformed_count(malformed_count),
    .queue_select(queue_select),
    .queue_register(queue_register),
    .counter_data(counter_data),
    .flits_count(flits_count),
    .clear_valid(clear_valid),
    .clear_malformed(clear_malformed)
  );

endmodule
