// Register core

module cunner_reg_core
  import cunner_pkg::*;
(
  input  logic clock,
  input  logic always_clock,
  input  logic test_enable,
  input  logic rst,

  // crossing from the register front end
  input  logic core_request,
  input  logic core_write,
  input  logic [9:0] core_address,
  input  logic [31:0] core_write_data,
  output logic core_acknowledge,
  output logic [31:0] core_read_data,
  output logic access_request,

  // control
  output logic slice_enable,
  output logic mbist_start,
  output logic [BASE_W-1:0] label_base,

  // ECC injection
  output logic inject_armed,
  output logic [PORTS-1:0] inject_index,
  output logic [PORTS-1:0] inject_pool,
  output logic inject_free,
  output logic inject_retire,
  output logic inject_double,
  input  logic [PORTS-1:0] inject_index_done,
  input  logic [PORTS-1:0] inject_pool_done,
  input  logic inject_free_done,
  input  logic inject_retire_done,

  // status
  input  logic table_reset,
  input  logic sweep_busy,
  input  logic batch_open,
  input  logic drain_busy,
  input  logic mbist_busy,
  input  logic mbist_refused,
  input  logic mbist_done,
  input  logic [10:0] mbist_fail,
  input  logic [7:0] generation,
  input  logic [11:0] free_count,
  input  logic [7:0] reserved_count,
  input  logic [11:0] valid_count,
  input  logic [8:0] draining_count,

  // counted events
  input  logic lost_event,
  input  logic [PORTS-1:0] corrected_event,
  input  logic [PORTS-1:0] uncorrectable_event,
  input  logic status_valid,
  input  logic [3:0] status_code
);

  // word addresses
  localparam logic [9:0] ADDRESS_CONTROL = 10'h000;
  localparam logic [9:0] ADDRESS_LABEL_BASE = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_FREE_COUNT = 10'h003;
  localparam logic [9:0] ADDRESS_RESERVED_COUNT = 10'h004;
  localparam logic [9:0] ADDRESS_VALID_COUNT = 10'h005;
  localparam logic [9:0] ADDRESS_DRAINING_COUNT = 10'h006;
  localparam logic [9:0] ADDRESS_LOST_COUNT = 10'h007;
  localparam logic [9:0] ADDRESS_ECC_INJECT = 10'h018;
  localparam logic [9:0] ADDRESS_MBIST_STATUS = 10'h01C;

  // counters: lost, corrected 0-3, uncorrectable 0-3, reject codes 2-9
  localparam int COUNTERS = 17;
  localparam int COUNTER_CORRECTED = 1;
  localparam int COUNTER_UNCORRECTABLE = 5;
  localparam int COUNTER_REJECT = 9;

  logic request_sync;
  logic perform;
  logic write_access;
  logic read_access;
  logic clock_enable;
  logic gated_clock;
  logic always_branch_clock;

  logic [9:0] inject_arm;
  logic [COUNTERS-1:0] count_event;
  logic [COUNTERS-1:0] count_clear;
  logic [COUNTERS-1:0][15:0] counter;

  logic sweep_seen;
  logic init_done;
  logic mbist_status_done;
  logic [10:0] mbist_status_fail;
  logic [31:0] read_value;

  // synchronize the front end request
  cunner_clock_gate u_always_gate (
    .clock       (always_clock),
    .enable      (1'b1),
    .test_enable (test_enable),
    .gated_clock (always_branch_clock)
  );

  cunner_sync u_request_sync (
    .clock    (always_branch_clock),
    .data_in  (core_request),
    .data_out (request_sync)
  );

  assign access_request = request_sync;

  // perform each access once, outside reset
  assign perform = request_sync && !core_acknowledge && !rst;
  assign write_access = perform && core_write;
  assign read_access = perform && !core_write;

  // The acknowledge falls only with the request, and a core reset leaves it
  // alone. An access performed just before the reset is still acknowledged,
  // so the front end never sends it again.
  always_ff @(posedge clock) begin
    core_acknowledge <= request_sync && (core_acknowledge || perform);
  end

  // Open the branch gate for an access and for every event that changes a
  // register. MBIST_STATUS.REFUSED needs no term, because it is read straight
  // from table control.
  assign clock_enable = rst
    || perform
    || mbist_start
    || inject_armed
    || lost_event
    || (corrected_event != '0)
    || (uncorrectable_event != '0)
    || status_valid
    || mbist_done
    || table_reset
    || sweep_busy
    || (sweep_seen && !init_done);

  cunner_clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clock (gated_clock)
  );

  // control and label base
  always_ff @(posedge gated_clock) begin
    if (rst) begin
      slice_enable <= 1'b0;
      label_base <= '0;
    end else if (write_access) begin
      if (core_address == ADDRESS_CONTROL) begin
        slice_enable <= core_write_data[0];
      end
      if (core_address == ADDRESS_LABEL_BASE) begin
        label_base <= core_write_data[19:11];
      end
    end
  end

  // The read holding register has no reset: the front end may still capture
  // it after a core reset that follows the acknowledge.
  always_ff @(posedge gated_clock) begin
    if (read_access) begin
      core_read_data <= read_value;
    end
  end

  // pulse the MBIST start
  always_ff @(posedge gated_clock) begin
    if (rst) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= write_access && (core_address == ADDRESS_CONTROL) && core_write_data[1];
    end
  end

  // arm and clear ECC injections
  always_ff @(posedge gated_clock) begin
    if (rst) begin
      inject_arm <= '0;
      inject_double <= 1'b0;
    end else if (write_access && (core_address == ADDRESS_ECC_INJECT)) begin
      inject_arm <= core_write_data[9:0];
      inject_double <= core_write_data[16];
    end else begin
      inject_arm <= inject_arm & ~{inject_retire_done, inject_free_done, inject_pool_done, inject_index_done};
    end
  end

  assign inject_armed = inject_arm != '0;
  assign inject_index = inject_arm[3:0];
  assign inject_pool = inject_arm[7:4];
  assign inject_free = inject_arm[8];
  assign inject_retire = inject_arm[9];

  // gather counted events
  always_comb begin
    count_event = '0;
    count_event[0] = lost_event;
    for (int port = 0; port < PORTS; port++) begin
      count_event[COUNTER_CORRECTED + port] = corrected_event[port];
      count_event[COUNTER_UNCORRECTABLE + port] = uncorrectable_event[port];
    end
    for (int code = 2; code <= 9; code++) begin
      count_event[COUNTER_REJECT + code - 2] = status_valid && (status_code == 4'(code));
    end
  end

  // decode counter writes
  always_comb begin
    count_clear = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      count_clear[index] = write_access && (core_address == ADDRESS_LOST_COUNT + 10'(index));
    end
  end

  // saturating counters, cleared by a write
  always_ff @(posedge gated_clock) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (rst || count_clear[index]) begin
        counter[index] <= '0;
      end else if (count_event[index] && (counter[index] != 16'hFFFF)) begin
        counter[index] <= counter[index] + 1'b1;
      end
    end
  end

  // track the init sweep
  always_ff @(posedge gated_clock) begin
    if (rst || table_reset) begin
      sweep_seen <= 1'b0;
      init_done <= 1'b0;
    end else begin
      if (sweep_busy) begin
        sweep_seen <= 1'b1;
      end
      if (sweep_seen && !sweep_busy) begin
        init_done <= 1'b1;
      end
    end
  end

  // load the MBIST result
  always_ff @(posedge gated_clock) begin
    if (rst || mbist_start) begin
      mbist_status_done <= 1'b0;
      mbist_status_fail <= '0;
    end else if (mbist_done) begin
      mbist_status_done <= 1'b1;
      mbist_status_fail <= mbist_fail;
    end
  end

  // select the read value
  always_comb begin
    read_value = '0;
    case (core_address)
      ADDRESS_CONTROL: read_value[0] = slice_enable;
      ADDRESS_LABEL_BASE: read_value[19:11] = label_base;
      ADDRESS_STATUS: begin
        read_value[0] = init_done;
        read_value[1] = batch_open;
        read_value[2] = drain_busy;
        read_value[3] = mbist_busy;
        read_value[15:8] = generation;
      end
      ADDRESS_FREE_COUNT: read_value[11:0] = free_count;
      ADDRESS_RESERVED_COUNT: read_value[7:0] = reserved_count;
      ADDRESS_VALID_COUNT: read_value[11:0] = valid_count;
      ADDRESS_DRAINING_COUNT: read_value[8:0] = draining_count;
      ADDRESS_ECC_INJECT: begin
        read_value[9:0] = inject_arm;
        read_value[16] = inject_double;
      end
      ADDRESS_MBIST_STATUS: begin
        read_value[0] = mbist_status_done;
        read_value[1] = mbist_busy;
        read_value[2] = mbist_refused;
        read_value[26:16] = mbist_status_fail;
      end
      default: begin
        if ((core_address >= ADDRESS_LOST_COUNT) && (core_address < ADDRESS_LOST_COUNT + 10'(COUNTERS))) begin
          read_value[15:0] = counter[core_address - ADDRESS_LOST_COUNT];
        end
      end
    endcase
  end

endmodule
