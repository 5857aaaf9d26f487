// ============================================================================
// csi_tb_axi.sv : AXI4-Lite master, protocol checks and register model
// ============================================================================
`timescale 1ns/1ps

module csi_tb_axi (
  input  logic        drive,
  input  logic        sample,
  input  logic        port_rst_n,
  input  logic [63:0] now,
  output logic        awvalid,
  output logic [11:0] awaddr,
  input  logic        awready,
  output logic        wvalid,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        wready,
  input  logic        bvalid,
  input  logic [1:0]  bresp,
  output logic        bready,
  output logic        arvalid,
  output logic [11:0] araddr,
  input  logic        arready,
  input  logic        rvalid,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  output logic        rready,
  input  logic        irq
);
  import csi_tb_pkg::*;

  // ==========================================================================
  // Settings written by the test
  // ==========================================================================
  int          gap_max     = 0;
  int          order       = ORDER_RANDOM;
  int          bready_pct  = 100;
  int          rready_pct  = 100;
  bit          bready_hold = 0;
  bit          rready_hold = 0;
  bit          armed       = 1;
  int          timeout     = 4000;
  bit          trace       = 0;
  logic [63:0] rng         = 64'd1;

  typedef struct packed {
    logic [31:0] ticket;
    logic [63:0] at;
    logic [1:0]  order;
    logic        early;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
  } item_t;

  typedef struct packed {
    logic [31:0] ticket;
    logic [31:0] value;
    logic [31:0] alternative;
    logic        either;
    logic [31:0] mask;
    logic        is_id;
    logic [11:0] addr;
  } expect_t;

  item_t   aw_queue[$];
  item_t   w_queue[$];
  item_t   ar_queue[$];
  expect_t r_expect[$];
  item_t   aw_pending[$];
  item_t   w_pending[$];

  int wr_tickets = 0;
  int rd_tickets = 0;
  int aw_count   = 0;
  int w_count    = 0;
  int wr_count   = 0;
  int b_count    = 0;
  int ar_count   = 0;
  int r_count    = 0;
  int epoch      = 0;

  longint      wr_edge [int];
  longint      rd_edge [int];
  logic [31:0] rd_data [int];

  // Register model
  logic [15:0] model_config     = 16'h0001;
  logic [1:0]  model_irq_enable = 2'b00;

  // A write acts act_delay core cycles after its last handshake (0 or 2,
  // measured by the test; -1 until then). A read in between may see either.
  int          act_delay        = -1;
  logic [15:0] prior_config     = 16'h0001;
  logic [1:0]  prior_irq_enable = 2'b00;
  longint      config_edge      = -100;
  longint      enable_edge      = -100;
  int          lanes            = 0;
  int          enable_zero_run  = 0;
  longint      last_ctrl_edge   = 0;
  logic [31:0] last_ctrl_data   = 0;
  int          ctrl_writes      = 0;

  function automatic int random_below(input int limit);
    rng = rng_next(rng);
    if (limit <= 1)
      return 0;
    return int'(rng_value(rng) % limit);
  endfunction

  // ==========================================================================
  // Transactions
  // ==========================================================================
  task automatic write_nb(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                          input longint at, input int write_order, input bit early, output int ticket);
    item_t item;
    wr_tickets++;
    ticket = wr_tickets;
    item.ticket = ticket;
    item.at     = at;
    item.order  = 2'((write_order == ORDER_DEFAULT) ? order : write_order);
    item.early  = early;
    item.addr   = addr;
    item.data   = data;
    item.strb   = strb;
    aw_queue.push_back(item);
    w_queue.push_back(item);
  endtask

  task automatic wait_write(input int ticket);
    int waited;
    int start_epoch;
    waited = 0;
    start_epoch = epoch;
    while (b_count < ticket && epoch == start_epoch) begin
      @(posedge drive);
      waited++;
      if (waited > timeout)
        bench_fail($sformatf("AXI write %0d got no response in %0d cycles", ticket, timeout));
    end
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    int ticket;
    write_nb(addr, data, strb, 0, ORDER_DEFAULT, 0, ticket);
    wait_write(ticket);
  endtask

  task automatic read_nb(input logic [11:0] addr, input longint at, input bit early, output int ticket);
    item_t item;
    rd_tickets++;
    ticket = rd_tickets;
    item = '0;
    item.ticket = ticket;
    item.at     = at;
    item.early  = early;
    item.addr   = addr;
    ar_queue.push_back(item);
  endtask

  task automatic wait_read(input int ticket, output logic [31:0] data);
    int waited;
    int start_epoch;
    waited = 0;
    start_epoch = epoch;
    while (r_count < ticket && epoch == start_epoch) begin
      @(posedge drive);
      waited++;
      if (waited > timeout)
        bench_fail($sformatf("AXI read %0d got no data in %0d cycles", ticket, timeout));
    end
    data = rd_data.exists(ticket) ? rd_data[ticket] : 32'hDEAD_BEEF;
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    int ticket;
    read_nb(addr, 0, 0, ticket);
    wait_read(ticket, data);
  endtask

  task automatic idle_wait();
    while (aw_queue.size() != 0 || w_queue.size() != 0 || ar_queue.size() != 0
           || b_count < wr_tickets || r_count < rd_tickets)
      @(posedge drive);
  endtask

  // ==========================================================================
  // Channel drivers
  // ==========================================================================
  function automatic bit aw_eligible(input item_t item);
    if (!port_rst_n && !item.early)
      return 0;
    if (now < item.at)
      return 0;
    if (w_count < int'(item.ticket) - 1)
      return 0;
    if (item.order == 2'(ORDER_W_FIRST) && w_count < int'(item.ticket))
      return 0;
    return 1;
  endfunction

  function automatic bit w_eligible(input item_t item);
    if (!port_rst_n && !item.early)
      return 0;
    if (now < item.at)
      return 0;
    if (aw_count < int'(item.ticket) - 1)
      return 0;
    if (item.order == 2'(ORDER_AW_FIRST) && aw_count < int'(item.ticket))
      return 0;
    return 1;
  endfunction

  function automatic bit ar_eligible(input item_t item);
    if (!port_rst_n && !item.early)
      return 0;
    return now >= item.at;
  endfunction

  function automatic int gap_for(input item_t item);
    if (item.order != 2'(ORDER_RANDOM) || item.at != 0)
      return 0;
    return random_below(gap_max + 1);
  endfunction

  initial begin : aw_driver
    item_t item;
    int    gap;
    int    start_epoch;
    bit    done;
    awvalid = 0;
    awaddr  = '0;
    forever begin
      if (aw_queue.size() == 0) begin
        @(posedge drive);
        continue;
      end
      item = aw_queue[0];
      start_epoch = epoch;
      while (!aw_eligible(item) && epoch == start_epoch)
        @(posedge drive);
      gap = gap_for(item);
      while (gap > 0 && epoch == start_epoch) begin
        @(posedge drive);
        gap--;
      end
      if (epoch != start_epoch)
        continue;
      awvalid = 1'b1;
      awaddr  = item.addr;
      done = 0;
      while (!done && epoch == start_epoch) begin
        @(posedge sample);
        if (awready === 1'b1 && epoch == start_epoch)
          done = 1;
        @(posedge drive);
      end
      awvalid = 1'b0;
      if (done && aw_queue.size() != 0)
        void'(aw_queue.pop_front());
    end
  end

  initial begin : w_driver
    item_t item;
    int    gap;
    int    start_epoch;
    bit    done;
    wvalid = 0;
    wdata  = '0;
    wstrb  = '0;
    forever begin
      if (w_queue.size() == 0) begin
        @(posedge drive);
        continue;
      end
      item = w_queue[0];
      start_epoch = epoch;
      while (!w_eligible(item) && epoch == start_epoch)
        @(posedge drive);
      gap = gap_for(item);
      while (gap > 0 && epoch == start_epoch) begin
        @(posedge drive);
        gap--;
      end
      if (epoch != start_epoch)
        continue;
      wvalid = 1'b1;
      wdata   = item.data;
      wstrb   = item.strb;
      done = 0;
      while (!done && epoch == start_epoch) begin
        @(posedge sample);
        if (wready === 1'b1 && epoch == start_epoch)
          done = 1;
        @(posedge drive);
      end
      wvalid = 1'b0;
      if (done && w_queue.size() != 0)
        void'(w_queue.pop_front());
    end
  end

  initial begin : ar_driver
    item_t item;
    int    gap;
    int    start_epoch;
    bit    done;
    arvalid = 0;
    araddr  = '0;
    forever begin
      if (ar_queue.size() == 0) begin
        @(posedge drive);
        continue;
      end
      item = ar_queue[0];
      start_epoch = epoch;
      while (!ar_eligible(item) && epoch == start_epoch)
        @(posedge drive);
      gap = (item.at != 0) ? 0 : random_below(gap_max + 1);
      while (gap > 0 && epoch == start_epoch) begin
        @(posedge drive);
        gap--;
      end
      if (epoch != start_epoch)
        continue;
      arvalid = 1'b1;
      araddr  = item.addr;
      done = 0;
      while (!done && epoch == start_epoch) begin
        @(posedge sample);
        if (arready === 1'b1 && epoch == start_epoch)
          done = 1;
        @(posedge drive);
      end
      arvalid = 1'b0;
      if (done && ar_queue.size() != 0)
        void'(ar_queue.pop_front());
    end
  end

  initial begin
    bready = 0;
    rready = 0;
    trace  = $test$plusargs("axi_trace");
  end

  always @(posedge drive) begin
    bready = !bready_hold && (random_below(100) < bready_pct);
    rready = !rready_hold && (random_below(100) < rready_pct);
  end

  // ==========================================================================
  // Register model
  // ==========================================================================
  function automatic void model_read(input logic [11:0] addr, output expect_t item);
    item = '0;
    item.addr = addr;
    item.mask = 32'hFFFF_FFFF;
    case (addr[11:2])
      10'(ADDR_ID >> 2): begin
        item.is_id = (lanes == 0);
        item.value = ID_BASE + 32'(lanes);
        if (lanes == 0)
          item.mask = 32'hFFFF_FF00;
      end
      10'(ADDR_CTRL >> 2):
        item.value = 0;
      10'(ADDR_CONFIG >> 2): begin
        item.value = {16'b0, model_config};
        item.mask  = 32'h0000_FF0F;
        if (longint'(now) == config_edge + 2 && act_delay != 0) begin
          item.alternative = {16'b0, prior_config};
          item.either      = (act_delay < 0);
          if (act_delay > 0)
            item.value = item.alternative;
        end
      end
      10'(ADDR_IRQ_ENABLE >> 2): begin
        item.value = {30'b0, model_irq_enable};
        item.mask  = 32'h0000_0003;
        if (longint'(now) == enable_edge + 2 && act_delay != 0) begin
          item.alternative = {30'b0, prior_irq_enable};
          item.either      = (act_delay < 0);
          if (act_delay > 0)
            item.value = item.alternative;
        end
      end
      10'(ADDR_STATUS >> 2), 10'(ADDR_IRQ_STATUS >> 2), 10'(ADDR_PAIR_COUNT >> 2), 10'(ADDR_ERROR_COUNT >> 2):
        item.mask = 0;
      default:
        item.value = 0;
    endcase
  endfunction

  function automatic void model_write(input item_t item);
    case (item.addr[11:2])
      10'(ADDR_CTRL >> 2): begin
        if (item.strb[0]) begin
          last_ctrl_edge = longint'(now);
          last_ctrl_data = item.data;
          ctrl_writes++;
        end
      end
      10'(ADDR_CONFIG >> 2): begin
        prior_config = model_config;
        config_edge  = longint'(now);
        if (item.strb[0])
          model_config[3:0] = clamp_nsb(item.data[3:0]);
        if (item.strb[1])
          model_config[15:8] = item.data[15:8];
      end
      10'(ADDR_IRQ_ENABLE >> 2): begin
        prior_irq_enable = model_irq_enable;
        enable_edge      = longint'(now);
        if (item.strb[0])
          model_irq_enable = item.data[1:0];
      end
      default: ;
    endcase
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================
  logic        reset_seen    = 0;
  logic        prev_rst_n    = 0;
  logic        prev_awvalid  = 0;
  logic        prev_awready  = 0;
  logic [11:0] prev_awaddr   = 0;
  logic        prev_wvalid   = 0;
  logic        prev_wready   = 0;
  logic [35:0] prev_wpayload = 0;
  logic        prev_arvalid  = 0;
  logic        prev_arready  = 0;
  logic [11:0] prev_araddr   = 0;
  logic        prev_bvalid   = 0;
  logic        prev_bready   = 0;
  logic [1:0]  prev_bresp    = 0;
  logic        prev_rvalid   = 0;
  logic        prev_rready   = 0;
  logic [33:0] prev_rpayload = 0;
  int          low_run       = 0;
  int          release_run   = 0;

  // Every signal is sampled a quarter core period before the register
  // clock edge, so the monitor sees exactly what the design samples.
  always @(posedge sample) begin
    bit      aw_hs;
    bit      w_hs;
    bit      b_hs;
    bit      ar_hs;
    bit      r_hs;
    bit      check;
    expect_t expected;
    item_t   aw_item;
    item_t   w_item;
    int      b_open;
    int      r_open;

    // Reset window: the outputs must be low from the fourth low edge up to
    // the second edge after release, while the synchronized reset holds.
    if (!port_rst_n) begin
      low_run++;
      release_run = 0;
    end else begin
      if (low_run > 0)
        release_run = (low_run >= 4) ? 1 : 0;
      else if (release_run > 0 && release_run < 1000)
        release_run++;
      low_run = 0;
    end
    if (armed && ((!port_rst_n && low_run >= 4) || (release_run >= 1 && release_run <= 2))) begin
      if (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0 || bvalid !== 1'b0 || rvalid !== 1'b0 || irq !== 1'b0)
        bench_fail($sformatf("register port active during register reset: awready %b wready %b arready %b bvalid %b rvalid %b irq %b",
                             awready, wready, arready, bvalid, rvalid, irq));
    end

    if (!port_rst_n) begin
      if (prev_rst_n || !reset_seen) begin
        epoch++;
        aw_queue.delete();
        w_queue.delete();
        ar_queue.delete();
        r_expect.delete();
        aw_pending.delete();
        w_pending.delete();
        aw_count = wr_tickets;
        w_count  = wr_tickets;
        wr_count = wr_tickets;
        b_count  = wr_tickets;
        ar_count = rd_tickets;
        r_count  = rd_tickets;
        model_config     = 16'h0001;
        model_irq_enable = 2'b00;
        config_edge      = -100;
        enable_edge      = -100;
        enable_zero_run  = 0;
      end
      reset_seen = 1;
      prev_rst_n = 0;
    end else if (reset_seen) begin
      aw_hs = awvalid && awready;
      w_hs  = wvalid && wready;
      b_hs  = bvalid && bready;
      ar_hs = arvalid && arready;
      r_hs  = rvalid && rready;
      check = armed && prev_rst_n;
      b_open = wr_count - b_count;
      r_open = ar_count - r_count;

      if (check) begin
        // valid and payload held until accepted
        if (prev_bvalid && !prev_bready && (bvalid !== 1'b1 || bresp !== prev_bresp))
          bench_fail("B response dropped or changed before it was accepted");
        if (prev_rvalid && !prev_rready && (rvalid !== 1'b1 || {rresp, rdata} !== prev_rpayload))
          bench_fail($sformatf("R response dropped or changed before it was accepted (was %h, now valid %b data %h)",
                               prev_rpayload[31:0], rvalid, rdata));
        if (prev_awvalid && !prev_awready && (!awvalid || awaddr != prev_awaddr))
          bench_fail("bench AW changed before it was accepted");
        if (prev_wvalid && !prev_wready && (!wvalid || {wstrb, wdata} != prev_wpayload))
          bench_fail("bench W changed before it was accepted");
        if (prev_arvalid && !prev_arready && (!arvalid || araddr != prev_araddr))
          bench_fail("bench AR changed before it was accepted");
        if (bvalid !== 1'b0 && bvalid !== 1'b1)
          bench_fail("bvalid unknown");
        if (rvalid !== 1'b0 && rvalid !== 1'b1)
          bench_fail("rvalid unknown");
        if (bvalid && b_open == 0)
          bench_fail("B response without a completed write");
        if (rvalid && r_open == 0)
          bench_fail("R response without an accepted read address");
        if (bvalid && bresp !== 2'b00)
          bench_fail($sformatf("bresp %b is not OKAY", bresp));
        if (rvalid && rresp !== 2'b00)
          bench_fail($sformatf("rresp %b is not OKAY", rresp));
        if ((aw_hs || w_hs) && (b_open - int'(b_hs)) > 0)
          bench_fail("write address or data accepted while a B response is pending");
        if (ar_hs && (r_open - int'(r_hs)) > 0)
          bench_fail("read address accepted while an R response is pending");
        if (enable_zero_run >= 3 && irq !== 1'b0)
          bench_fail("irq high while IRQ_ENABLE is 0");
      end

      // read data
      if (r_hs) begin
        r_count++;
        rd_data[r_count] = rdata;
        if (r_expect.size() != 0) begin
          expected = r_expect.pop_front();
          if (armed && ((rdata ^ expected.value) & expected.mask) != 0
              && !(expected.either && ((rdata ^ expected.alternative) & expected.mask) == 0))
            bench_fail($sformatf("read of 0x%03h returned %h, expected %h (mask %h)",
                                 expected.addr, rdata, expected.value, expected.mask));
          if (expected.is_id) begin
            if (rdata[7:0] < 2 || rdata[7:0] > 4)
              bench_fail($sformatf("ID %h gives a lane count outside 2 to 4", rdata));
            lanes = int'(rdata[7:0]);
          end
        end
      end

      // read address: the value before this edge's write
      if (ar_hs) begin
        ar_count++;
        rd_edge[ar_count] = longint'(now);
        model_read(araddr, expected);
        expected.ticket = 32'(ar_count);
        if (trace)
          $display("axi %0d: read %0d 0x%03h model %h", now, ar_count, araddr, expected.value);
        r_expect.push_back(expected);
      end

      if (b_hs)
        b_count++;

      // write address and data pairing
      if (aw_hs) begin
        aw_count++;
        aw_item = '0;
        aw_item.addr = awaddr;
        aw_pending.push_back(aw_item);
      end
      if (w_hs) begin
        w_count++;
        w_item = '0;
        w_item.data = wdata;
        w_item.strb = wstrb;
        w_pending.push_back(w_item);
      end
      while (aw_pending.size() != 0 && w_pending.size() != 0) begin
        aw_item = aw_pending.pop_front();
        w_item  = w_pending.pop_front();
        aw_item.data = w_item.data;
        aw_item.strb = w_item.strb;
        wr_count++;
        wr_edge[wr_count] = longint'(now);
        model_write(aw_item);
        if (trace)
          $display("axi %0d: write %0d 0x%03h %h strb %b", now, wr_count, aw_item.addr, aw_item.data, aw_item.strb);
      end

      if (model_irq_enable == 0)
        enable_zero_run++;
      else
        enable_zero_run = 0;
      prev_rst_n = 1;
    end

    prev_awvalid  = awvalid;
    prev_awready  = awready;
    prev_awaddr   = awaddr;
    prev_wvalid   = wvalid;
    prev_wready   = wready;
    prev_wpayload = {wstrb, wdata};
    prev_arvalid  = arvalid;
    prev_arready  = arready;
    prev_araddr   = araddr;
    prev_bvalid   = bvalid;
    prev_bready   = bready;
    prev_bresp    = bresp;
    prev_rvalid   = rvalid;
    prev_rready   = rready;
    prev_rpayload = {rresp, rdata};
  end

endmodule
