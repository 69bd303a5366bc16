module spi_slave (
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_rst_n_core,
  input  logic        test_mode,
  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata
);

  typedef enum logic [2:0] {
    PH_COMMAND,
    PH_ADDRESS,
    PH_TURN,
    PH_WRITE,
    PH_READ,
    PH_IGNORE
  } phase_t;

  logic        spi_rst_n;
  phase_t      phase_q;
  logic [4:0]  bit_q;
  logic [30:0] shift_q;
  logic [31:0] word_in;
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] tx_q;
  logic        load;
  logic        ack_spi;

  logic        take_read_q;
  logic        take_write_q;
  logic        take_ahead_q;
  logic [15:0] take_addr_q;
  logic [30:0] take_shift_q;

  logic        held_write_q;
  logic [15:0] held_addr_q;
  logic [31:0] held_wdata_q;
  logic        req_toggle_q;

  logic        req_toggle_core;
  logic        req_seen_q;
  logic        req_valid_q;
  logic        req_write_q;
  logic [15:0] req_addr_q;
  logic [31:0] req_wdata_q;
  logic        served_toggle_q;
  logic        ack_toggle_q;
  logic [31:0] read_word_q;

  // The shift logic is reset between frames. Held words and toggles are reset by
  // the pad reset alone, so raising spi_cs_n never disturbs a request in flight.
  assign spi_rst_n = test_mode ? rst_n : (spi_rst_n_core & ~spi_cs_n);

  assign word_in = {shift_q, spi_mosi};

  // miso bit m leaves on rising edge m, so a read word loads on the rising edge of the bit before it
  assign load = ((phase_q == PH_TURN) & (bit_q == 5'd7)) | ((phase_q == PH_READ) & (bit_q == 5'd31));

  // capture on the falling edge
  always_ff @(negedge spi_sclk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      phase_q <= PH_COMMAND;
      bit_q <= '0;
      shift_q <= '0;
      write_q <= 1'b0;
      addr_q <= '0;
    end else begin
      shift_q <= word_in[30:0];
      bit_q <= bit_q + 5'd1;
      case (phase_q)
        PH_COMMAND: begin
          if (bit_q == 5'd7) begin
            bit_q <= '0;
            write_q <= word_in[7];
            if ((word_in[7:0] == 8'h80) | (word_in[7:0] == 8'h00)) begin
              phase_q <= PH_ADDRESS;
            end else begin
              phase_q <= PH_IGNORE;
            end
          end
        end
        PH_ADDRESS: begin
          if (bit_q == 5'd15) begin
            bit_q <= '0;
            addr_q <= word_in[15:0];
            if (write_q) begin
              phase_q <= PH_WRITE;
            end else begin
              phase_q <= PH_TURN;
            end
          end
        end
        PH_TURN: begin
          if (bit_q == 5'd7) begin
            bit_q <= '0;
            phase_q <= PH_READ;
            addr_q <= addr_q + 16'd1;
          end
        end
        PH_WRITE: begin
          if (bit_q == 5'd31) begin
            addr_q <= addr_q + 16'd1;
          end
        end
        PH_READ: begin
          if (bit_q == 5'd31) begin
            addr_q <= addr_q + 16'd1;
          end
        end
        default: ;
      endcase
    end
  end

  // request word to the core
  // The next read of a burst is fetched as the MSB of the word before it goes out. It is
  // marked in wdata bit 0, so the core skips read side effects for it.
  // A request is taken from the shift logic on the rising edge before its last falling edge,
  // because spi_cs_n may rise with that falling edge and clear the shift logic. The falling
  // edge then adds only spi_mosi, so no chip-select time can reach the held word or its toggle.
  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      take_read_q <= 1'b0;
      take_write_q <= 1'b0;
      take_ahead_q <= 1'b0;
      take_addr_q <= '0;
      take_shift_q <= '0;
    end else begin
      take_read_q <= (phase_q == PH_ADDRESS) & (bit_q == 5'd15) & ~write_q;
      take_write_q <= (phase_q == PH_WRITE) & (bit_q == 5'd31);
      take_ahead_q <= load;
      take_addr_q <= load ? (addr_q + 16'd1) : addr_q;
      take_shift_q <= shift_q;
    end
  end

  always_ff @(negedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      held_write_q <= 1'b0;
      held_addr_q <= '0;
      held_wdata_q <= '0;
      req_toggle_q <= 1'b0;
    end else begin
      if (take_read_q) begin
        held_write_q <= 1'b0;
        held_addr_q <= {take_shift_q[14:0], spi_mosi};
        held_wdata_q <= '0;
        req_toggle_q <= ~req_toggle_q;
      end
      if (take_write_q) begin
        held_write_q <= 1'b1;
        held_addr_q <= take_addr_q;
        held_wdata_q <= {take_shift_q, spi_mosi};
        req_toggle_q <= ~req_toggle_q;
      end
      if (take_ahead_q) begin
        held_write_q <= 1'b0;
        held_addr_q <= take_addr_q;
        held_wdata_q <= 32'd1;
        req_toggle_q <= ~req_toggle_q;
      end
    end
  end

  // read data, launched on the rising edge
  sync_cell u_ack_sync (
    .clk  (spi_sclk),
    .rst_n(rst_n),
    .d    (ack_toggle_q),
    .q    (ack_spi)
  );

  always_ff @(posedge spi_sclk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      tx_q <= '0;
    end else if (load) begin
      // a read the core has not answered yet goes out as zero
      if (ack_spi == req_toggle_q) begin
        tx_q <= read_word_q;
      end else begin
        tx_q <= '0;
      end
    end else begin
      tx_q <= {tx_q[30:0], 1'b0};
    end
  end

  assign spi_miso = tx_q[31];

  // core side
  sync_cell u_req_sync (
    .clk  (clk),
    .rst_n(spi_rst_n_core),
    .d    (req_toggle_q),
    .q    (req_toggle_core)
  );

  always_ff @(posedge clk or negedge spi_rst_n_core) begin
    if (!spi_rst_n_core) begin
      req_seen_q <= 1'b0;
      req_valid_q <= 1'b0;
      req_write_q <= 1'b0;
      req_addr_q <= '0;
      req_wdata_q <= '0;
      served_toggle_q <= 1'b0;
    end else begin
      req_seen_q <= req_toggle_core;
      req_valid_q <= req_toggle_core ^ req_seen_q;
      if (req_toggle_core ^ req_seen_q) begin
        req_write_q <= held_write_q;
        req_addr_q <= held_addr_q;
        req_wdata_q <= held_wdata_q;
        served_toggle_q <= req_toggle_core;
      end
    end
  end

  // writes are acknowledged too, so the toggles stay equal between requests
  always_ff @(posedge clk or negedge spi_rst_n_core) begin
    if (!spi_rst_n_core) begin
      ack_toggle_q <= 1'b0;
      read_word_q <= '0;
    end else if (rsp_valid) begin
      ack_toggle_q <= served_toggle_q;
      read_word_q <= rsp_rdata;
    end else if (req_valid_q & req_write_q) begin
      ack_toggle_q <= served_toggle_q;
    end
  end

  assign req_valid = req_valid_q;
  assign req_write = req_write_q;
  assign req_addr = req_addr_q;
  assign req_wdata = req_wdata_q;

endmodule
