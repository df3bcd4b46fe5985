// Block register file
`default_nettype none

module bvm_block_regs #(
  parameter int SCALES_BUILT = 1
) (
  input  wire         clk,
  input  wire         rst,

  input  wire         psel,
  input  wire         penable,
  input  wire         pwrite,
  input  wire [15:0]  paddr,
  input  wire [31:0]  pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  wire         in_frame,
  input  wire         at_barrier,
  input  wire [31:0]  frame_count,
  input  wire [31:0]  dropped_frames,
  input  wire [31:0]  dropped_records,
  input  wire [31:0]  dropped_pixels,
  input  wire [31:0]  format_errors,

  input  wire         commit_apply,
  output logic        commit_armed,
  output logic        copy_busy,
  output logic        filling,

  output logic        enable,
  output logic [31:0] probe_select,
  output logic [7:0]  generation,
  output logic [10:0] width,
  output logic [10:0] height,
  output logic [4:0]  scale_enable,
  output logic [15:0] quantile,
  output logic [15:0] quantile2,
  output logic [7:0]  persist_threshold,
  output logic [SCALES_BUILT-1:0][12:0] threshold,
  output logic [SCALES_BUILT-1:0][7:0]  weight,
  output logic [3:0][31:0] decim_h,
  output logic [3:0][31:0] decim_v,
  output logic [15:0] decim_shift,

  output logic        table_active,
  output logic [SCALES_BUILT-1:0][3:0] table_en,
  output logic        table_we,
  output logic [3:0][9:0]  table_addr,
  output logic [3:0][15:0] table_wdata,
  input  wire  [SCALES_BUILT-1:0][3:0][15:0] table_rdata,
  output logic        copy_read,
  output logic [9:0]  copy_raddr,
  output logic        copy_write,
  output logic [9:0]  copy_waddr
);

  localparam logic [4:0] BUILT_MASK = 5'((1 << SCALES_BUILT) - 1);

  // Keep the shadow copies, which the host reads back
  logic [15:0] sh_width, sh_height;
  logic [4:0]  sh_scale_enable;
  logic [15:0] sh_quantile, sh_quantile2;
  logic [7:0]  sh_persist_threshold;
  logic [12:0] sh_threshold [5];
  logic [7:0]  sh_weight [5];
  logic [31:0] sh_decim_h [4];
  logic [31:0] sh_decim_v [4];
  logic [15:0] sh_decim_shift;
  logic [2:0]  contrast_scale;
  logic [11:0] contrast_entry;

  // Decode the address
  wire [11:0] offset = paddr[11:0];
  wire        aligned = (paddr[15:12] == 4'd0) && (paddr[1:0] == 2'd0);
  wire        pending = commit_armed || copy_busy;

  wire is_threshold = (offset >= 12'h040) && (offset <= 12'h050);
  wire is_weight = (offset >= 12'h060) && (offset <= 12'h070);
  wire is_decim = (offset >= 12'h080) && (offset <= 12'h09C);
  wire [2:0] index = 3'(offset[4:2]);
  wire [1:0] stage = offset[4:3];

  wire [6:0] width_sixteenths = pwdata[10:4];
  wire       format_ok = (pwdata[3:0] == 4'd0) && (width_sixteenths % 7'd3 == 7'd0)
                       && (pwdata[15:0] >= 16'd240) && (pwdata[15:0] <= 16'd1920)
                       && (pwdata[31:16] >= 16'd240) && (pwdata[31:16] <= 16'd1080);

  logic        mapped, read_only, shadowed;
  logic [31:0] read_value;

  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    shadowed = 1'b0;
    read_value = '0;
    case (offset)
      12'h000: begin read_only = 1'b1; read_value = 32'h4256_4D01; end
      12'h004: begin read_only = 1'b1; read_value = 32'd2; end
      12'h008: read_value = {31'd0, enable};
      12'h00C: read_value = {31'd0, pending};
      12'h010: begin read_only = 1'b1; read_value = {21'd0, filling, at_barrier, in_frame, generation}; end
      12'h014: begin read_only = 1'b1; read_value = frame_count; end
      12'h018: begin read_only = 1'b1; read_value = dropped_frames; end
      12'h01C: begin read_only = 1'b1; read_value = dropped_records; end
      12'h020: begin read_only = 1'b1; read_value = dropped_pixels; end
      12'h024: begin read_only = 1'b1; read_value = format_errors; end
      12'h028: begin shadowed = 1'b1; read_value = {sh_height, sh_width}; end
      12'h02C: begin shadowed = 1'b1; read_value = {27'd0, sh_scale_enable}; end
      12'h030: begin shadowed = 1'b1; read_value = {16'd0, sh_quantile}; end
      12'h034: read_value = probe_select;
      12'h038: begin shadowed = 1'b1; read_value = {16'd0, sh_quantile2}; end
      12'h03C: begin shadowed = 1'b1; read_value = {24'd0, sh_persist_threshold}; end
      12'h0A0: begin shadowed = 1'b1; read_value = {16'd0, sh_decim_shift}; end
      12'h100: read_value = {17'd0, contrast_scale, contrast_entry};
      12'h104: shadowed = 1'b1;
      default: begin
        if (is_threshold && offset[1:0] == 2'd0) begin
          shadowed = 1'b1;
          read_value = {19'd0, sh_threshold[index]};
        end else if (is_weight && offset[1:0] == 2'd0) begin
          shadowed = 1'b1;
          read_value = {24'd0, sh_weight[index]};
        end else if (is_decim) begin
          shadowed = 1'b1;
          read_value = offset[2] ? sh_decim_v[stage] : sh_decim_h[stage];
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
  end

  wire is_table = (offset == 12'h104);
  wire error = !aligned || !mapped
            || (pwrite && read_only)
            || (pwrite && shadowed && pending)
            || (pwrite && offset == 12'h028 && !format_ok);

  // Sequence the APB transfer
  typedef enum logic [1:0] {AP_IDLE, AP_TABLE, AP_TABLE_DATA, AP_ACCESS} apb_state_t;
  apb_state_t apb_state;
  logic        pready_q, pslverr_q;
  logic [31:0] prdata_q;
  logic [SCALES_BUILT-1:0] table_target;
  logic [3:0]              step_target;
  logic        table_go;

  // Answer every transfer with an error while in reset
  assign pready = rst || pready_q;
  assign pslverr = rst || pslverr_q;
  assign prdata = prdata_q;

  // Reach the tables only when neither the fill nor a copy runs. A read is also held off the swap cycle,
  // because its data would come back through the bank select of the next cycle.
  logic [3:0]       fill_write;
  logic [3:0][9:0]  fill_entry;
  logic [3:0][13:0] fill_value;

  assign table_go = (apb_state == AP_TABLE) && !copy_busy && !filling && !commit_apply;
  assign table_we = filling || pwrite;

  always_comb begin
    for (int s = 0; s < SCALES_BUILT; s++)
      table_en[s] = filling ? fill_write : (table_go && table_target[s]) ? step_target : 4'd0;
    for (int k = 0; k < 4; k++) begin
      table_addr[k] = filling ? fill_entry[k] : contrast_entry[9:0];
      table_wdata[k] = filling ? {2'd0, fill_value[k]} : pwdata[15:0];
    end
  end

  // Select the step in each scale first, because Icarus refuses two variable indices in one select
  logic [SCALES_BUILT-1:0][15:0] step_rdata;

  for (genvar s = 0; s < SCALES_BUILT; s++) begin : g_step_rdata
    assign step_rdata[s] = table_rdata[s][contrast_entry[11:10]];
  end

  wire complete = (apb_state == AP_ACCESS) && psel && penable;
  wire do_write = complete && pwrite && !pslverr_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      apb_state <= AP_IDLE;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else begin
      case (apb_state)
        AP_IDLE: if (psel) begin
          prdata_q <= pwrite ? 32'd0 : read_value;
          if (is_table && !error) begin
            apb_state <= AP_TABLE;
          end else begin
            apb_state <= AP_ACCESS;
            pready_q <= 1'b1;
            pslverr_q <= error;
          end
        end
        AP_TABLE: if (table_go) begin
          if (pwrite) begin
            apb_state <= AP_ACCESS;
            pready_q <= 1'b1;
          end else begin
            apb_state <= AP_TABLE_DATA;
          end
        end
        AP_TABLE_DATA: begin
          prdata_q <= (contrast_scale > 3'd4) ? {16'd0, table_rdata[0][contrast_entry[11:10]]} : '0;
          for (int s = 0; s < SCALES_BUILT; s++)
            if (contrast_scale == 3'(s)) prdata_q <= {16'd0, step_rdata[s]};
          apb_state <= AP_ACCESS;
          pready_q <= 1'b1;
        end
        AP_ACCESS: if (complete || !psel) begin
          apb_state <= AP_IDLE;
          pready_q <= 1'b0;
          pslverr_q <= 1'b0;
        end
        default: apb_state <= AP_IDLE;
      endcase
    end
  end

  // Pick the tables: a write with scale 7 reaches every scale, a read above scale 4 reads scale 0
  always_comb begin
    for (int s = 0; s < SCALES_BUILT; s++)
      table_target[s] = (contrast_scale == 3'(s))
                     || (pwrite ? (contrast_scale == 3'd7) : (contrast_scale > 3'd4 && s == 0));
    for (int k = 0; k < 4; k++)
      step_target[k] = (contrast_entry[11:10] == 2'(k));
  end

  // Apply register writes
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      enable <= 1'b1;
      probe_select <= '0;
      sh_width <= 16'd1920;
      sh_height <= 16'd1080;
      sh_scale_enable <= BUILT_MASK;
      sh_quantile <= 16'd655;
      sh_quantile2 <= 16'd6554;
      sh_persist_threshold <= 8'd32;
      for (int s = 0; s < 5; s++) begin
        sh_threshold[s] <= 13'd48;
        sh_weight[s] <= 8'd1;
      end
      for (int k = 0; k < 4; k++) begin
        sh_decim_h[k] <= 32'h0103_0301;
        sh_decim_v[k] <= 32'h0103_0301;
      end
      sh_decim_shift <= 16'h4444;
      contrast_scale <= '0;
      contrast_entry <= '0;
    end else if (do_write) begin
      case (offset)
        12'h008: enable <= pwdata[0];
        12'h028: begin
          sh_width <= pwdata[15:0];
          sh_height <= pwdata[31:16];
        end
        12'h02C: sh_scale_enable <= pwdata[4:0] & BUILT_MASK;
        12'h030: sh_quantile <= pwdata[15:0];
        12'h034: probe_select <= pwdata;
        12'h038: sh_quantile2 <= pwdata[15:0];
        12'h03C: sh_persist_threshold <= pwdata[7:0];
        12'h0A0: sh_decim_shift <= pwdata[15:0];
        12'h100: begin
          contrast_scale <= pwdata[14:12];
          contrast_entry <= pwdata[11:0];
        end
        12'h104: contrast_entry <= contrast_entry + 12'd1;
        default: begin
          if (is_threshold) sh_threshold[index] <= pwdata[12:0];
          if (is_weight) sh_weight[index] <= pwdata[7:0];
          if (is_decim && offset[2]) sh_decim_v[stage] <= pwdata;
          if (is_decim && !offset[2]) sh_decim_h[stage] <= pwdata;
        end
      endcase
    end else if (complete && !pslverr_q && is_table) begin
      contrast_entry <= contrast_entry + 12'd1;
    end
  end

  // Apply a commit
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      commit_armed <= 1'b0;
      generation <= '0;
      table_active <= 1'b0;
      width <= 11'd1920;
      height <= 11'd1080;
      scale_enable <= BUILT_MASK;
      quantile <= 16'd655;
      quantile2 <= 16'd6554;
      persist_threshold <= 8'd32;
      for (int s = 0; s < SCALES_BUILT; s++) begin
        threshold[s] <= 13'd48;
        weight[s] <= 8'd1;
      end
      for (int k = 0; k < 4; k++) begin
        decim_h[k] <= 32'h0103_0301;
        decim_v[k] <= 32'h0103_0301;
      end
      decim_shift <= 16'h4444;
    end else begin
      if (commit_apply) begin
        commit_armed <= 1'b0;
        generation <= generation + 8'd1;
        table_active <= !table_active;
        width <= sh_width[10:0];
        height <= sh_height[10:0];
        scale_enable <= sh_scale_enable;
        quantile <= sh_quantile;
        quantile2 <= sh_quantile2;
        persist_threshold <= sh_persist_threshold;
        for (int s = 0; s < SCALES_BUILT; s++) begin
          threshold[s] <= sh_threshold[s];
          weight[s] <= sh_weight[s];
        end
        for (int k = 0; k < 4; k++) begin
          decim_h[k] <= sh_decim_h[k];
          decim_v[k] <= sh_decim_v[k];
        end
        decim_shift <= sh_decim_shift;
      end else if (do_write && offset == 12'h00C && pwdata[0]) begin
        commit_armed <= 1'b1;
      end
    end
  end

  // Copy the new active table into the shadow bank after a swap
  logic       copy_reading, copy_pending;
  logic [9:0] copy_index;

  assign copy_busy = copy_reading || copy_pending;
  assign copy_read = copy_reading;
  assign copy_raddr = copy_index;
  assign copy_write = copy_pending;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      copy_reading <= 1'b0;
      copy_pending <= 1'b0;
      copy_index <= '0;
      copy_waddr <= '0;
    end else if (commit_apply) begin
      copy_reading <= 1'b1;
      copy_index <= '0;
    end else begin
      copy_pending <= copy_reading;
      copy_waddr <= copy_index;
      if (copy_reading) begin
        copy_index <= copy_index + 10'd1;
        if (copy_index == 10'd1023) copy_reading <= 1'b0;
      end
    end
  end

  // Fill both banks of every step table with the default tables after reset, because reset does not clear
  // the RAMs. Step k runs its own quotient from C[k][0] = 2321 k, keeping k * 594176 = C * (v + 256) +
  // remainder exact. A negative remainder takes the divisor back one cycle at a time, and an entry is
  // written once it is not. Step 4 steps down furthest and sets the length of the fill.
  logic [3:0] fill_busy;

  assign filling = |fill_busy;

  for (genvar k = 0; k < 4; k++) begin : g_fill
    localparam logic [13:0] FIRST_VALUE = 14'(2321 * (k + 1));

    logic        busy;
    logic [9:0]  entry;
    logic [13:0] value;
    logic [14:0] remainder;

    wire [14:0] divisor = 15'd256 + 15'(entry);
    wire        negative = remainder[14];

    assign fill_busy[k] = busy;
    assign fill_entry[k] = entry;
    assign fill_value[k] = value;
    assign fill_write[k] = busy && !negative;

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        busy <= 1'b1;
        entry <= '0;
        value <= FIRST_VALUE;
        remainder <= '0;
      end else if (busy) begin
        if (negative) begin
          remainder <= remainder + divisor;
          value <= value - 14'd1;
        end else begin
          entry <= entry + 10'd1;
          remainder <= remainder - 15'(value);
          if (entry == 10'd1023) busy <= 1'b0;
        end
      end
    end
  end

endmodule

`default_nettype wire
