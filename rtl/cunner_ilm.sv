// Cunner-ILM top level

module cunner_ilm
  import cunner_pkg::*;
(
  // clocks and resets
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_reg,
  input  logic rst_reg_n,
  input  logic shift_clk0,
  input  logic shift_clk1,
  input  logic shift_clk2,
  input  logic shift_clk3,

  // lookup ports
  input  logic [PORTS-1:0] lookup_valid,
  input  logic [PORTS*OFFSET_W-1:0] lookup_offset,
  output logic [PORTS-1:0] lookup_result_valid,
  output logic [PORTS*ENTRY_W-1:0] lookup_result_entry,
  output logic [PORTS-1:0] lookup_result_hit,
  output logic [PORTS-1:0] lookup_result_corrected,
  output logic [PORTS-1:0] lookup_result_error,

  // update stream
  input  logic update_valid,
  input  logic [63:0] update_data,
  output logic update_ready,
  output logic update_status_valid,
  output logic [15:0] update_status,

  // register port
  input  logic reg_request,
  input  logic reg_write,
  input  logic [11:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic reg_acknowledge,
  output logic [31:0] reg_read_data,

  // scan and test
  input  logic scan_mode,
  input  logic scan_enable,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int MACROS = 11;
  localparam int FREE_W = 128;

  // Chains are stitched in the layout, so the outputs stay low until then.
  assign scan_out = '0;

  // root clocks
  logic [PORTS-1:0] shift_clk;
  logic [PORTS-1:0] clk_root;
  logic [PORTS-1:0] root_enable;
  logic [PORTS-1:0] clk_group;
  logic [PORTS-1:0] clk_always_root;
  logic [PORTS-1:0] clk_always;
  logic clk_register;

  // root gate terms, one row a group
  localparam int LOCAL_TERMS = 9;
  localparam int REMOTE_TERMS = 7;
  logic [PORTS-1:0][LOCAL_TERMS-1:0] local_terms;
  logic [PORTS-1:0][REMOTE_TERMS-1:0] remote_terms;
  logic core_reset_n;

  assign shift_clk = {shift_clk3, shift_clk2, shift_clk1, shift_clk0};

  // Each group root has a gate below its mux. The always-on registers are clocked through copies
  // of the root gate and of a branch gate with their enables tied high, so that they see the same
  // cells as the gated registers.
  for (genvar group = 0; group < PORTS; group++) begin : g_root
    cunner_clock_mux u_root_mux (
      .clock_a   (clk_core),
      .clock_b   (shift_clk[group]),
      .select    (scan_mode),
      .clock_out (clk_root[group])
    );

    cunner_root_enable #(
      .LOCAL_TERMS  (LOCAL_TERMS),
      .REMOTE_TERMS (REMOTE_TERMS)
    ) u_root_enable (
      .clock          (clk_always[group]),
      .reset_n_synced (core_reset_n),
      .local_terms    (local_terms[group]),
      .remote_terms   (remote_terms[group]),
      .enable         (root_enable[group])
    );

    cunner_clock_gate u_root_gate (
      .clock       (clk_root[group]),
      .enable      (root_enable[group]),
      .test_enable (scan_enable),
      .gated_clock (clk_group[group])
    );

    cunner_clock_gate u_always_gate (
      .clock       (clk_root[group]),
      .enable      (1'b1),
      .test_enable (scan_enable),
      .gated_clock (clk_always_root[group])
    );

    cunner_clock_gate u_always_branch_gate (
      .clock       (clk_always_root[group]),
      .enable      (1'b1),
      .test_enable (scan_enable),
      .gated_clock (clk_always[group])
    );
  end

  cunner_clock_mux u_register_root_mux (
    .clock_a   (clk_reg),
    .clock_b   (shift_clk0),
    .select    (scan_mode),
    .clock_out (clk_register)
  );

  // reset synchronizers
  localparam int RESET_COPIES = 8;
  localparam int RESET_CAM = 4;
  localparam int RESET_ENGINE = 5;
  localparam int RESET_FRONT = 6;
  localparam int RESET_ALLOCATOR = 7;
  logic [RESET_COPIES-1:0] rst;
  logic ready_kill;
  logic ready_kill_register;
  logic rst_register;

  cunner_reset_sync #(
    .COPIES (RESET_COPIES)
  ) u_core_reset_sync (
    .clock      (clk_always[0]),
    .reset_n    (rst_core_n),
    .ready_kill (ready_kill),
    .reset      (rst)
  );

  assign core_reset_n = !ready_kill;

  cunner_reset_sync u_register_reset_sync (
    .clock      (clk_register),
    .reset_n    (rst_reg_n),
    .ready_kill (ready_kill_register),
    .reset      (rst_register)
  );

  // table control nets
  logic slice_enable;
  logic mbist_start;
  logic accept_enable;
  logic force_miss;
  logic mbist_run;
  logic mbist_done;
  logic table_reset;
  logic mbist_busy;
  logic mbist_refused;
  logic [MACROS-1:0] mbist_fail;

  // register nets
  logic [BASE_W-1:0] label_base;
  logic [PORTS-1:0] inject_index;
  logic [PORTS-1:0] inject_pool;
  logic inject_free;
  logic inject_retire;
  logic inject_double;
  logic [PORTS-1:0] inject_index_done;
  logic [PORTS-1:0] inject_pool_done;
  logic inject_free_done;
  logic inject_retire_done;
  logic [PORTS-1:0] corrected_event;
  logic [PORTS-1:0] uncorrectable_event;

  // lookup and CAM nets
  logic [PORTS-1:0] lookup_arrival;
  logic [PORTS-1:0] lookup_in_flight;
  logic [PORTS-1:0] port_access_busy;
  logic [PORTS-1:0] ecc_event_ahead;
  logic [COUNT_W-1:0] cam_entry_count;
  logic [PORTS-1:0] search_valid;
  logic [PORTS-1:0][OFFSET_W-1:0] search_key;
  logic [PORTS-1:0] search_pending;
  logic [PORTS-1:0] installed_valid;
  logic [PORTS-1:0][SLOT_W-1:0] installed_slot;

  // engine to port queues
  logic [PORTS-1:0] index_request_valid;
  logic [PORTS-1:0] index_request_write;
  logic [PORTS-1:0] index_request_mark;
  logic [PORTS-1:0][OFFSET_W-1:0] index_request_address;
  logic [PORTS-1:0][WORD_W-1:0] index_request_word;
  logic [PORTS-1:0][SLOT_W-1:0] index_request_slot;
  logic [PORTS-1:0] index_request_ready;
  logic [PORTS-1:0] index_read_valid;
  logic [PORTS-1:0][ENTRY_W-1:0] index_read_data;
  logic [PORTS-1:0] index_read_uncorrectable;
  logic [PORTS-1:0] index_write_done;
  logic [PORTS-1:0] index_write_mark;
  logic [PORTS-1:0][SLOT_W-1:0] index_write_slot;
  logic [PORTS-1:0] pool_request_valid;
  logic [PORTS-1:0][POINTER_W-1:0] pool_request_address;
  logic [PORTS-1:0][WORD_W-1:0] pool_request_word;
  logic [PORTS-1:0] pool_request_ready;

  // index and pool macro pins, unit side and macro side
  logic [PORTS-1:0] index_chip_enable;
  logic [PORTS-1:0] index_write_enable;
  logic [PORTS-1:0][OFFSET_W-1:0] index_address;
  logic [PORTS-1:0][WORD_W-1:0] index_write_data;
  logic [PORTS-1:0][WORD_W-1:0] index_ram_read_data;
  logic [PORTS-1:0] index_ram_chip_enable;
  logic [PORTS-1:0] index_ram_write_enable;
  logic [PORTS-1:0][OFFSET_W-1:0] index_ram_address;
  logic [PORTS-1:0][WORD_W-1:0] index_ram_write_data;

  logic [PORTS-1:0] pool_chip_enable;
  logic [PORTS-1:0] pool_write_enable;
  logic [PORTS-1:0][POINTER_W-1:0] pool_address;
  logic [PORTS-1:0][WORD_W-1:0] pool_write_data;
  logic [PORTS-1:0][WORD_W-1:0] pool_ram_read_data;
  logic [PORTS-1:0] pool_ram_chip_enable;
  logic [PORTS-1:0] pool_ram_write_enable;
  logic [PORTS-1:0][POINTER_W-1:0] pool_ram_address;
  logic [PORTS-1:0][WORD_W-1:0] pool_ram_write_data;

  // update front end nets
  logic update_arrival;
  logic [OFFSET_W-1:0] arrival_offset;
  logic arrival_match;
  logic insert_valid;
  logic [SLOT_W-1:0] insert_slot;
  logic [OFFSET_W-1:0] insert_offset;
  logic [COUNT_W-1:0] batch_count;
  logic batch_open;
  logic commit_request;
  logic [7:0] commit_tag;
  logic commit_done;
  logic reject_valid;
  logic [3:0] reject_code;
  logic [7:0] reject_tag;
  logic reject_taken;
  logic frontend_busy;

  // batch buffer
  logic buffer_write;
  logic [SLOT_W-1:0] buffer_address;
  logic [63:0] buffer_data;
  logic buffer_read;
  logic [SLOT_W-1:0] buffer_read_address;
  logic [63:0] buffer_read_data;
  logic buffer_ram_read_enable;
  logic [SLOT_W-1:0] buffer_ram_read_address;
  logic buffer_ram_write_enable;
  logic [SLOT_W-1:0] buffer_ram_write_address;
  logic [63:0] buffer_ram_write_data;

  // engine and allocator nets
  logic cam_clear;
  logic release_valid;
  logic [SLOT_W-1:0] release_slot;
  logic pop;
  logic decide_ready;
  logic pop_valid;
  logic [POINTER_W-1:0] pop_pointer;
  logic draining;
  logic retire_valid;
  logic [POINTER_W-1:0] retire_pointer;
  logic [OFFSET_W-1:0] retire_offset;
  logic retire_ready;
  logic allocator_commit;
  logic drain_busy;
  logic [7:0] generation;
  logic [11:0] valid_count;
  logic sweep_busy;
  logic command_active;
  logic engine_busy;
  logic [11:0] free_count;
  logic [7:0] reserved_count;
  logic [8:0] draining_count;
  logic lost_event;
  logic list_busy;

  // free list and retire list macros
  logic free_chip_enable;
  logic free_write_enable;
  logic [FREE_ADDRESS_W-1:0] free_address;
  logic [FREE_W-1:0] free_write_data;
  logic [FREE_W-1:0] free_read_data;
  logic free_ram_chip_enable;
  logic free_ram_write_enable;
  logic [FREE_ADDRESS_W-1:0] free_ram_address;
  logic [FREE_W-1:0] free_ram_write_data;

  logic retire_chip_enable;
  logic retire_write_enable;
  logic [RETIRE_ADDRESS_W-1:0] retire_address;
  logic [RETIRE_W-1:0] retire_write_data;
  logic [RETIRE_W-1:0] retire_read_data;
  logic retire_ram_chip_enable;
  logic retire_ram_write_enable;
  logic [RETIRE_ADDRESS_W-1:0] retire_ram_address;
  logic [RETIRE_W-1:0] retire_ram_write_data;

  // MBIST broadcast
  logic test_active;
  logic test_valid;
  logic test_write;
  logic [OFFSET_W-1:0] test_address;
  logic test_data;

  // register crossing
  logic register_request;
  logic inject_armed;
  logic core_request;
  logic core_write;
  logic [9:0] core_address;
  logic [31:0] core_write_data;
  logic core_acknowledge;
  logic [31:0] core_read_data;

  // lookup ports, index and pool macros
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    assign search_key[port] = lookup_offset[port*OFFSET_W +: OFFSET_W];
    cunner_lookup_port u_lookup_port (
      .clock                    (clk_group[port]),
      .always_clock             (clk_always_root[port]),
      .test_enable              (scan_enable),
      .rst                      (rst[port]),
      .force_miss               (force_miss),
      .lookup_valid             (lookup_valid[port]),
      .lookup_offset            (lookup_offset[port*OFFSET_W +: OFFSET_W]),
      .result_valid             (lookup_result_valid[port]),
      .result_entry             (lookup_result_entry[port*ENTRY_W +: ENTRY_W]),
      .result_hit               (lookup_result_hit[port]),
      .result_corrected         (lookup_result_corrected[port]),
      .result_error             (lookup_result_error[port]),
      .search_valid             (search_valid[port]),
      .search_pending           (search_pending[port]),
      .index_request_valid      (index_request_valid[port]),
      .index_request_write      (index_request_write[port]),
      .index_request_mark       (index_request_mark[port]),
      .index_request_address    (index_request_address[port]),
      .index_request_word       (index_request_word[port]),
      .index_request_slot       (index_request_slot[port]),
      .index_request_ready      (index_request_ready[port]),
      .index_read_valid         (index_read_valid[port]),
      .index_read_data          (index_read_data[port]),
      .index_read_uncorrectable (index_read_uncorrectable[port]),
      .index_write_done         (index_write_done[port]),
      .index_write_mark         (index_write_mark[port]),
      .index_write_slot         (index_write_slot[port]),
      .pool_request_valid       (pool_request_valid[port]),
      .pool_request_address     (pool_request_address[port]),
      .pool_request_word        (pool_request_word[port]),
      .pool_request_ready       (pool_request_ready[port]),
      .inject_index             (inject_index[port]),
      .inject_pool              (inject_pool[port]),
      .inject_double            (inject_double),
      .inject_index_done        (inject_index_done[port]),
      .inject_pool_done         (inject_pool_done[port]),
      .corrected_event          (corrected_event[port]),
      .uncorrectable_event      (uncorrectable_event[port]),
      .arrival                  (lookup_arrival[port]),
      .in_flight                (lookup_in_flight[port]),
      .access_busy              (port_access_busy[port]),
      .ecc_event_ahead          (ecc_event_ahead[port]),
      .index_chip_enable        (index_chip_enable[port]),
      .index_write_enable       (index_write_enable[port]),
      .index_address            (index_address[port]),
      .index_write_data         (index_write_data[port]),
      .index_read_word          (index_ram_read_data[port]),
      .pool_chip_enable         (pool_chip_enable[port]),
      .pool_write_enable        (pool_write_enable[port]),
      .pool_address             (pool_address[port]),
      .pool_write_data          (pool_write_data[port]),
      .pool_read_data           (pool_ram_read_data[port])
    );

    // the CAM flag is set only by marked writes
    assign installed_valid[port] = index_write_done[port] & index_write_mark[port];
    assign installed_slot[port] = index_write_slot[port];

    cunner_mbist_slice #(
      .ADDRESS_W   (OFFSET_W),
      .DATA_W      (WORD_W),
      .DEPTH       (LABELS),
      .SPLIT_PORTS (0)
    ) u_index_mbist (
      .clock              (clk_group[port]),
      .test_enable        (scan_enable),
      .rst                (rst[port]),
      .test_active        (test_active),
      .test_valid         (test_valid),
      .test_write         (test_write),
      .test_address       (test_address),
      .test_data          (test_data),
      .unit_chip_enable   (index_chip_enable[port]),
      .unit_write_enable  (index_write_enable[port]),
      .unit_address       (index_address[port]),
      .unit_write_data    (index_write_data[port]),
      .unit_read_enable   (1'b0),
      .unit_read_address  ('0),
      .macro_chip_enable  (index_ram_chip_enable[port]),
      .macro_write_enable (index_ram_write_enable[port]),
      .macro_address      (index_ram_address[port]),
      .macro_write_data   (index_ram_write_data[port]),
      .macro_read_enable  (),
      .macro_read_address (),
      .macro_read_data    (index_ram_read_data[port]),
      .fail               (mbist_fail[port])
    );

    cunner_sram_2048x39 u_index_ram (
      .clock        (clk_group[port]),
      .scan_mode    (scan_mode),
      .chip_enable  (index_ram_chip_enable[port]),
      .write_enable (index_ram_write_enable[port]),
      .address      (index_ram_address[port]),
      .write_data   (index_ram_write_data[port]),
      .read_data    (index_ram_read_data[port])
    );

    cunner_mbist_slice #(
      .ADDRESS_W   (POINTER_W),
      .DATA_W      (WORD_W),
      .DEPTH       (LABELS),
      .SPLIT_PORTS (0)
    ) u_pool_mbist (
      .clock              (clk_group[port]),
      .test_enable        (scan_enable),
      .rst                (rst[port]),
      .test_active        (test_active),
      .test_valid         (test_valid),
      .test_write         (test_write),
      .test_address       (test_address),
      .test_data          (test_data),
      .unit_chip_enable   (pool_chip_enable[port]),
      .unit_write_enable  (pool_write_enable[port]),
      .unit_address       (pool_address[port]),
      .unit_write_data    (pool_write_data[port]),
      .unit_read_enable   (1'b0),
      .unit_read_address  ('0),
      .macro_chip_enable  (pool_ram_chip_enable[port]),
      .macro_write_enable (pool_ram_write_enable[port]),
      .macro_address      (pool_ram_address[port]),
      .macro_write_data   (pool_ram_write_data[port]),
      .macro_read_enable  (),
      .macro_read_address (),
      .macro_read_data    (pool_ram_read_data[port]),
      .fail               (mbist_fail[PORTS+port])
    );

    cunner_sram_2048x39 u_pool_ram (
      .clock        (clk_group[port]),
      .scan_mode    (scan_mode),
      .chip_enable  (pool_ram_chip_enable[port]),
      .write_enable (pool_ram_write_enable[port]),
      .address      (pool_ram_address[port]),
      .write_data   (pool_ram_write_data[port]),
      .read_data    (pool_ram_read_data[port])
    );
  end

  // label CAM, one bank a group
  cunner_label_cam u_label_cam (
    .clock           (clk_group),
    .test_enable     (scan_enable),
    .rst             (rst[RESET_CAM]),
    .arrival_offset  (arrival_offset),
    .arrival_match   (arrival_match),
    .insert_valid    (insert_valid),
    .insert_slot     (insert_slot),
    .insert_offset   (insert_offset),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .installed_valid (installed_valid),
    .installed_slot  (installed_slot),
    .clear           (cam_clear),
    .lookup_valid    (lookup_valid),
    .lookup_offset   (search_key),
    .search_valid    (search_valid),
    .search_pending  (search_pending),
    .entry_count     (cam_entry_count)
  );

  // update front end, group 0
  cunner_update_frontend u_update_frontend (
    .clock          (clk_group[0]),
    .always_clock   (clk_always_root[0]),
    .test_enable    (scan_enable),
    .rst            (rst[RESET_FRONT]),
    .ready_kill     (ready_kill),
    .accept_enable  (accept_enable),
    .update_valid   (update_valid),
    .update_data    (update_data),
    .update_ready   (update_ready),
    .label_base     (label_base),
    .arrival_offset (arrival_offset),
    .arrival_match  (arrival_match),
    .insert_valid   (insert_valid),
    .insert_slot    (insert_slot),
    .insert_offset  (insert_offset),
    .buffer_write   (buffer_write),
    .buffer_address (buffer_address),
    .buffer_data    (buffer_data),
    .batch_count    (batch_count),
    .commit_request (commit_request),
    .commit_tag     (commit_tag),
    .commit_done    (commit_done),
    .reject_valid   (reject_valid),
    .reject_code    (reject_code),
    .reject_tag     (reject_tag),
    .reject_taken   (reject_taken),
    .busy           (frontend_busy),
    .arrival        (update_arrival),
    .table_reset    (table_reset)
  );

  assign batch_open = (batch_count != '0);

  // batch buffer, group 0
  cunner_mbist_slice #(
    .ADDRESS_W   (SLOT_W),
    .DATA_W      (64),
    .DEPTH       (CAM_DEPTH),
    .SPLIT_PORTS (1)
  ) u_buffer_mbist (
    .clock              (clk_group[0]),
    .test_enable        (scan_enable),
    .rst                (rst[RESET_FRONT]),
    .test_active        (test_active),
    .test_valid         (test_valid),
    .test_write         (test_write),
    .test_address       (test_address),
    .test_data          (test_data),
    .unit_chip_enable   (1'b0),
    .unit_write_enable  (buffer_write),
    .unit_address       (buffer_address),
    .unit_write_data    (buffer_data),
    .unit_read_enable   (buffer_read),
    .unit_read_address  (buffer_read_address),
    .macro_chip_enable  (),
    .macro_write_enable (buffer_ram_write_enable),
    .macro_address      (buffer_ram_write_address),
    .macro_write_data   (buffer_ram_write_data),
    .macro_read_enable  (buffer_ram_read_enable),
    .macro_read_address (buffer_ram_read_address),
    .macro_read_data    (buffer_read_data),
    .fail               (mbist_fail[10])
  );

  cunner_regfile_128x64 u_buffer_ram (
    .clock         (clk_group[0]),
    .scan_mode     (scan_mode),
    .read_enable   (buffer_ram_read_enable),
    .read_address  (buffer_ram_read_address),
    .read_data     (buffer_read_data),
    .write_enable  (buffer_ram_write_enable),
    .write_address (buffer_ram_write_address),
    .write_data    (buffer_ram_write_data)
  );

  // update engine, group 1
  cunner_update_engine u_update_engine (
    .clock                    (clk_group[1]),
    .test_enable              (scan_enable),
    .rst                      (rst[RESET_ENGINE]),
    .table_reset              (table_reset),
    .buffer_read              (buffer_read),
    .buffer_read_address      (buffer_read_address),
    .buffer_read_data         (buffer_read_data),
    .batch_count              (batch_count),
    .commit_request           (commit_request),
    .commit_tag               (commit_tag),
    .commit_done              (commit_done),
    .cam_clear                (cam_clear),
    .release_valid            (release_valid),
    .release_slot             (release_slot),
    .index_request_valid      (index_request_valid),
    .index_request_write      (index_request_write),
    .index_request_mark       (index_request_mark),
    .index_request_address    (index_request_address),
    .index_request_word       (index_request_word),
    .index_request_slot       (index_request_slot),
    .index_request_ready      (index_request_ready),
    .index_read_valid         (index_read_valid),
    .index_read_data          (index_read_data),
    .index_read_uncorrectable (index_read_uncorrectable),
    .index_write_done         (index_write_done),
    .pool_request_valid       (pool_request_valid),
    .pool_request_address     (pool_request_address),
    .pool_request_word        (pool_request_word),
    .pool_request_ready       (pool_request_ready),
    .pop                      (pop),
    .decide_ready             (decide_ready),
    .pop_valid                (pop_valid),
    .pop_pointer              (pop_pointer),
    .draining                 (draining),
    .retire_valid             (retire_valid),
    .retire_pointer           (retire_pointer),
    .retire_offset            (retire_offset),
    .retire_ready             (retire_ready),
    .allocator_commit         (allocator_commit),
    .drain_busy               (drain_busy),
    .reject_valid             (reject_valid),
    .reject_code              (reject_code),
    .reject_tag               (reject_tag),
    .reject_taken             (reject_taken),
    .update_status_valid      (update_status_valid),
    .update_status            (update_status),
    .generation               (generation),
    .valid_count              (valid_count),
    .sweep_busy               (sweep_busy),
    .command_active           (command_active),
    .busy                     (engine_busy)
  );

  // allocator and its lists, group 2
  cunner_allocator u_allocator (
    .clock               (clk_group[2]),
    .test_enable         (scan_enable),
    .rst                 (rst[RESET_ALLOCATOR]),
    .table_reset         (table_reset),
    .pop                 (pop),
    .decide_ready        (decide_ready),
    .pop_valid           (pop_valid),
    .pop_pointer         (pop_pointer),
    .draining            (draining),
    .retire_valid        (retire_valid),
    .retire_pointer      (retire_pointer),
    .retire_offset       (retire_offset),
    .retire_ready        (retire_ready),
    .commit              (allocator_commit),
    .drain_busy          (drain_busy),
    .free_count          (free_count),
    .reserved_count      (reserved_count),
    .draining_count      (draining_count),
    .lost_event          (lost_event),
    .list_busy           (list_busy),
    .inject_free         (inject_free),
    .inject_retire       (inject_retire),
    .inject_double       (inject_double),
    .inject_free_done    (inject_free_done),
    .inject_retire_done  (inject_retire_done),
    .free_chip_enable    (free_chip_enable),
    .free_write_enable   (free_write_enable),
    .free_address        (free_address),
    .free_write_data     (free_write_data),
    .free_read_data      (free_read_data),
    .retire_chip_enable  (retire_chip_enable),
    .retire_write_enable (retire_write_enable),
    .retire_address      (retire_address),
    .retire_write_data   (retire_write_data),
    .retire_read_data    (retire_read_data)
  );

  cunner_mbist_slice #(
    .ADDRESS_W   (FREE_ADDRESS_W),
    .DATA_W      (FREE_W),
    .DEPTH       (1 << FREE_ADDRESS_W),
    .SPLIT_PORTS (0)
  ) u_free_mbist (
    .clock              (clk_group[2]),
    .test_enable        (scan_enable),
    .rst                (rst[RESET_ALLOCATOR]),
    .test_active        (test_active),
    .test_valid         (test_valid),
    .test_write         (test_write),
    .test_address       (test_address),
    .test_data          (test_data),
    .unit_chip_enable   (free_chip_enable),
    .unit_write_enable  (free_write_enable),
    .unit_address       (free_address),
    .unit_write_data    (free_write_data),
    .unit_read_enable   (1'b0),
    .unit_read_address  ('0),
    .macro_chip_enable  (free_ram_chip_enable),
    .macro_write_enable (free_ram_write_enable),
    .macro_address      (free_ram_address),
    .macro_write_data   (free_ram_write_data),
    .macro_read_enable  (),
    .macro_read_address (),
    .macro_read_data    (free_read_data),
    .fail               (mbist_fail[8])
  );

  cunner_sram_256x128 u_free_ram (
    .clock        (clk_group[2]),
    .scan_mode    (scan_mode),
    .chip_enable  (free_ram_chip_enable),
    .write_enable (free_ram_write_enable),
    .address      (free_ram_address),
    .write_data   (free_ram_write_data),
    .read_data    (free_read_data)
  );

  cunner_mbist_slice #(
    .ADDRESS_W   (RETIRE_ADDRESS_W),
    .DATA_W      (RETIRE_W),
    .DEPTH       (1 << RETIRE_ADDRESS_W),
    .SPLIT_PORTS (0)
  ) u_retire_mbist (
    .clock              (clk_group[2]),
    .test_enable        (scan_enable),
    .rst                (rst[RESET_ALLOCATOR]),
    .test_active        (test_active),
    .test_valid         (test_valid),
    .test_write         (test_write),
    .test_address       (test_address),
    .test_data          (test_data),
    .unit_chip_enable   (retire_chip_enable),
    .unit_write_enable  (retire_write_enable),
    .unit_address       (retire_address),
    .unit_write_data    (retire_write_data),
    .unit_read_enable   (1'b0),
    .unit_read_address  ('0),
    .macro_chip_enable  (retire_ram_chip_enable),
    .macro_write_enable (retire_ram_write_enable),
    .macro_address      (retire_ram_address),
    .macro_write_data   (retire_ram_write_data),
    .macro_read_enable  (),
    .macro_read_address (),
    .macro_read_data    (retire_read_data),
    .fail               (mbist_fail[9])
  );

  cunner_sram_256x32 u_retire_ram (
    .clock        (clk_group[2]),
    .scan_mode    (scan_mode),
    .chip_enable  (retire_ram_chip_enable),
    .write_enable (retire_ram_write_enable),
    .address      (retire_ram_address),
    .write_data   (retire_ram_write_data),
    .read_data    (retire_read_data)
  );

  // table control, group 0
  cunner_table_control u_table_control (
    .clock          (clk_group[0]),
    .rst            (rst[RESET_FRONT]),
    .slice_enable   (slice_enable),
    .mbist_start    (mbist_start),
    .frontend_busy  (frontend_busy),
    .engine_busy    (engine_busy),
    .batch_open     (batch_open),
    .drain_busy     (drain_busy),
    .sweep_busy     (sweep_busy),
    .accept_enable  (accept_enable),
    .force_miss     (force_miss),
    .mbist_run      (mbist_run),
    .mbist_done     (mbist_done),
    .table_reset    (table_reset),
    .mbist_busy     (mbist_busy),
    .mbist_refused  (mbist_refused)
  );

  // MBIST controller, group 3
  cunner_mbist_controller u_mbist_controller (
    .clock        (clk_group[3]),
    .test_enable  (scan_enable),
    .rst          (rst[RESET_ALLOCATOR]),
    .run          (mbist_run),
    .done         (mbist_done),
    .test_active  (test_active),
    .test_valid   (test_valid),
    .test_write   (test_write),
    .test_address (test_address),
    .test_data    (test_data)
  );

  // register front end, register root
  cunner_reg_frontend u_reg_frontend (
    .clock            (clk_register),
    .test_enable      (scan_enable),
    .rst              (rst_register),
    .ready_kill       (ready_kill_register),
    .reg_request      (reg_request),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_acknowledge  (reg_acknowledge),
    .reg_read_data    (reg_read_data),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_address     (core_address),
    .core_write_data  (core_write_data),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data)
  );

  // register core, group 0
  cunner_reg_core u_reg_core (
    .clock               (clk_group[0]),
    .always_clock        (clk_always_root[0]),
    .test_enable         (scan_enable),
    .rst                 (rst[RESET_FRONT]),
    .core_request        (core_request),
    .core_write          (core_write),
    .core_address        (core_address),
    .core_write_data     (core_write_data),
    .core_acknowledge    (core_acknowledge),
    .core_read_data      (core_read_data),
    .access_request      (register_request),
    .slice_enable        (slice_enable),
    .mbist_start         (mbist_start),
    .label_base          (label_base),
    .inject_armed        (inject_armed),
    .inject_index        (inject_index),
    .inject_pool         (inject_pool),
    .inject_free         (inject_free),
    .inject_retire       (inject_retire),
    .inject_double       (inject_double),
    .inject_index_done   (inject_index_done),
    .inject_pool_done    (inject_pool_done),
    .inject_free_done    (inject_free_done),
    .inject_retire_done  (inject_retire_done),
    .table_reset         (table_reset),
    .sweep_busy          (sweep_busy),
    .batch_open          (batch_open),
    .drain_busy          (drain_busy),
    .mbist_busy          (mbist_busy),
    .mbist_refused       (mbist_refused),
    .mbist_done          (mbist_done),
    .mbist_fail          (mbist_fail),
    .generation          (generation),
    .free_count          (free_count),
    .reserved_count      (reserved_count),
    .valid_count         (valid_count),
    .draining_count      (draining_count),
    .lost_event          (lost_event),
    .corrected_event     (corrected_event),
    .uncorrectable_event (uncorrectable_event),
    .status_valid        (update_status_valid),
    .status_code         (update_status[15:12])
  );

// Root gate terms

  // A term that can change a register of a group at the next edge wakes the group's gate directly.
  // A term that a group first acts on two edges after it rises, or later, comes from another group
  // and passes the register beside the gate, so that no enable path crosses the die in one cycle.

  // group 0: port 0, update front end, batch buffer, register core, table control
  assign local_terms[0] = LOCAL_TERMS'({lookup_arrival[0], lookup_in_flight[0], port_access_busy[0],
    update_arrival, batch_open, commit_request, register_request, inject_armed, mbist_busy});
  assign remote_terms[0] = REMOTE_TERMS'({command_active, sweep_busy, drain_busy, list_busy,
    ecc_event_ahead[3:1]});

  // group 1: port 1, update engine
  assign local_terms[1] = LOCAL_TERMS'({lookup_arrival[1], lookup_in_flight[1], port_access_busy[1],
    command_active, sweep_busy});
  assign remote_terms[1] = REMOTE_TERMS'({update_arrival, batch_open, commit_request, mbist_busy});

  // group 2: port 2, allocator and its lists
  assign local_terms[2] = LOCAL_TERMS'({lookup_arrival[2], lookup_in_flight[2], port_access_busy[2],
    drain_busy, list_busy});
  assign remote_terms[2] = REMOTE_TERMS'({update_arrival, batch_open, commit_request, mbist_busy,
    command_active});

  // group 3: port 3, MBIST controller
  assign local_terms[3] = LOCAL_TERMS'({lookup_arrival[3], lookup_in_flight[3], port_access_busy[3]});
  assign remote_terms[3] = REMOTE_TERMS'({update_arrival, batch_open, commit_request, mbist_busy});

  // Root gate checks

  // Each check runs at the always-on edge of a group whose root gate is closed. The CAM's search key
  // copies are left out of it: they go stale below a closed gate, which the empty CAM makes harmless.
  for (genvar group = 0; group < PORTS; group++) begin : g_root_check
    always_ff @(posedge clk_always[group]) begin
      if (!root_enable[group] && !scan_enable) begin
        assert ((cam_entry_count == '0) && !insert_valid);
        assert (!lookup_in_flight[group]);
        assert (!g_port[group].u_lookup_port.u_clock_gate.enable);
        assert (!g_port[group].u_index_mbist.u_clock_gate.enable);
        assert (!g_port[group].u_pool_mbist.u_clock_gate.enable);
        assert (!g_port[group].u_index_ram.u_clock_gate.enable);
        assert (!g_port[group].u_pool_ram.u_clock_gate.enable);
        assert (!u_label_cam.g_bank[group].u_bank.u_clock_gate.enable);
        assert (search_pending[group] == (search_valid[group] && u_label_cam.search_match[group]));
      end
    end
  end

  // check the units of group 0 and the registers on its root
  always_ff @(posedge clk_always[0]) begin
    if (!root_enable[0] && !scan_enable) begin
      assert (!u_update_frontend.u_clock_gate.enable);
      assert (!u_buffer_mbist.u_clock_gate.enable);
      assert (!u_buffer_ram.u_read_clock_gate.enable && !u_buffer_ram.u_write_clock_gate.enable);
      assert (!u_reg_core.u_clock_gate.enable);
      assert (core_acknowledge == (register_request && (core_acknowledge || !rst[RESET_FRONT])));
      assert ((rst[RESET_CAM] || cam_clear) ? (cam_entry_count == '0) : (insert_valid == release_valid));
      assert (!mbist_busy && !mbist_start && !mbist_run && !table_reset);
      assert (accept_enable == (slice_enable && !sweep_busy));
      assert (force_miss == (!slice_enable || sweep_busy));
    end
  end

  // check the engine
  always_ff @(posedge clk_always[1]) begin
    if (!root_enable[1] && !scan_enable) begin
      assert (!u_update_engine.u_clock_gate.enable);
    end
  end

  // check the allocator and its lists
  always_ff @(posedge clk_always[2]) begin
    if (!root_enable[2] && !scan_enable) begin
      assert (!u_allocator.u_clock_gate.enable);
      assert (!u_free_mbist.u_clock_gate.enable && !u_free_ram.u_clock_gate.enable);
      assert (!u_retire_mbist.u_clock_gate.enable && !u_retire_ram.u_clock_gate.enable);
    end
  end

  // check the MBIST controller
  always_ff @(posedge clk_always[3]) begin
    if (!root_enable[3] && !scan_enable) begin
      assert (!u_mbist_controller.u_clock_gate.enable);
    end
  end

endmodule
