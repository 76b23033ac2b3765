// Register port bridge

module vfe_reg_bridge (
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic clk,
  input  logic core_rst_n,
  input  logic test_mode,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic reg_irq,
  output logic access_valid,
  output logic access_write,
  output logic [7:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic core_irq
);

  // reg_clk side
  logic port_rst_n;
  logic host_req;
  logic host_write;
  logic [7:0] host_addr;
  logic [31:0] host_wdata;
  logic fields_held;
  logic port_idle;
  logic request;
  logic request_start;
  logic request_end;
  logic ack_seen;
  logic ack_quiet;
  logic ack_valid;
  logic ack_given;
  logic core_running;
  logic irq_seen;

  // clk side
  logic port_running;
  logic request_seen;
  logic access_take;
  logic access_issue;
  logic access_reading;
  logic core_ack;
  logic [31:0] core_rdata;

  // Synchronize the port reset
  vfe_reset_sync u_port_reset (
    .clk(reg_clk),
    .rst_n_async(reg_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(port_rst_n)
  );

  // Register the pins
  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      host_req <= 1'b0;
    end else begin
      host_req <= reg_req;
    end
  end

  // Sample the fields with reg_req while the port is idle and hold them from
  // the first sample with reg_req high. The port is idle only after the core
  // has dropped the previous acknowledge, because a host that saw reg_ack fall
  // in a core reset can raise its next request before that handshake ends.
  always_ff @(posedge reg_clk) begin
    if (port_idle && !fields_held) begin
      host_write <= reg_write;
      host_addr <= reg_addr;
      host_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      fields_held <= 1'b0;
    end else if (port_idle && !fields_held) begin
      fields_held <= reg_req;
    end else if (request_end) begin
      fields_held <= 1'b0;
    end
  end

  // Bring the core state into reg_clk
  vfe_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(reg_clk),
    .async_in(core_ack),
    .sync_out(ack_seen)
  );

  vfe_sync #(
    .WIDTH(1)
  ) u_core_reset_sync (
    .clk(reg_clk),
    .async_in(core_rst_n),
    .sync_out(core_running)
  );

  vfe_sync #(
    .WIDTH(1)
  ) u_irq_sync (
    .clk(reg_clk),
    .async_in(core_irq),
    .sync_out(irq_seen)
  );

  // Call the port idle only after the acknowledge has been low for two
  // cycles. A port reset can drop the request just after the core took it, and
  // the extra cycle lets that late acknowledge pass before the next request.
  assign port_idle = !request && !ack_seen && ack_quiet;

  // Start a request a cycle after its fields are held, and end it when the
  // host drops reg_req after the acknowledge
  assign request_start = port_idle && fields_held;
  assign request_end = request && ack_seen && !host_req;
  assign ack_valid = request && ack_seen && core_running;

  // Give one acknowledge per request. After a core reset has taken reg_ack
  // down, the host can already have lowered reg_req, and host_req is a cycle
  // late, so a second acknowledge would answer a request that is not there.
  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      ack_given <= 1'b0;
    end else begin
      ack_given <= request && (ack_given || reg_ack);
    end
  end

  // Run the handshake
  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      request <= 1'b0;
      ack_quiet <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_irq <= 1'b0;
    end else begin
      ack_quiet <= !ack_seen;
      if (request_start) begin
        request <= 1'b1;
      end else if (request_end) begin
        request <= 1'b0;
      end
      reg_ack <= ack_valid && host_req && (reg_ack || !ack_given);
      if (ack_valid && !reg_ack) begin
        reg_rdata <= core_rdata;
      end
      reg_irq <= irq_seen;
    end
  end

  // Stop taking requests as soon as the port reset reaches the core
  vfe_reset_sync u_port_reset_core (
    .clk(clk),
    .rst_n_async(reg_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(port_running)
  );

  // Bring the request into clk
  vfe_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .async_in(request),
    .sync_out(request_seen)
  );

  // Take the access fields while the request is held
  assign access_take = request_seen && !core_ack && !access_issue && !access_reading && core_rst_n && port_running;

  always_ff @(posedge clk) begin
    if (access_take) begin
      access_write <= host_write;
      access_addr <= host_addr;
      access_wdata <= host_wdata;
    end
  end

  // Issue the access and wait for its read data
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      access_issue <= 1'b0;
      access_reading <= 1'b0;
    end else begin
      access_issue <= access_take;
      access_reading <= access_issue;
    end
  end

  // Drop an issue that meets the first cycle of a core reset, the request
  // stays pending and is taken again after the reset
  assign access_valid = access_issue && core_rst_n;

  // Keep the acknowledge and read data through a core reset so that an
  // access that was executed is never executed again
  always_ff @(posedge clk) begin
    if (!request_seen) begin
      core_ack <= 1'b0;
    end else if (access_reading) begin
      core_ack <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (access_reading) begin
      core_rdata <= access_rdata;
    end
  end

endmodule
