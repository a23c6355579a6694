// Four-phase handshake that carries a held word from one clock domain to another.
module swd_handshake #(
  parameter int WIDTH = 1,
  parameter bit ON_CHANGE = 1'b0              // take only a changed word, or any word after a link event
) (
  input  logic             test_enable,         // scan_en, opens the gates during shift
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             source_load,         // take source_data when not busy
  input  logic [WIDTH-1:0] source_data,
  output logic             source_busy,
  input  logic             destination_clk,
  input  logic             destination_rst_n,
  output logic [WIDTH-1:0] destination_data,
  output logic             destination_update   // one cycle, with new destination_data
);

  typedef enum logic [2:0] {
    SOURCE_LINK,
    SOURCE_IDLE,
    SOURCE_REQUEST,
    SOURCE_RELEASE,
    SOURCE_RETRY
  } source_state_t;

  typedef enum logic [1:0] {
    DESTINATION_IDLE,
    DESTINATION_SETTLE,
    DESTINATION_ACKNOWLEDGE
  } destination_state_t;

  // Settle count at which a captured word is committed
  localparam logic [1:0] SETTLE_LAST = 2'd2;

  // SOURCE DOMAIN
  source_state_t    source_state;
  logic             request;           // to the destination
  logic             alive;             // to the destination, low after a source reset
  logic [WIDTH-1:0] transfer;          // held from load until acknowledged
  logic             acknowledge_seen;
  logic             link_down_seen;

  // DESTINATION DOMAIN
  destination_state_t destination_state;
  logic               acknowledge;     // to the source
  logic               link_down;       // to the source, high after a reset of either side
  logic [1:0]         settle_count;
  logic [WIDTH-1:0]   shadow;
  logic               request_seen;
  logic               alive_seen;

  // SYNCHRONIZERS
  // Every stage resets to 0. The source waits in SOURCE_LINK for link_down, which
  // only a real sample can show high. The destination's request and alive
  // synchronizers leave reset together, so the first real alive brings a real request.
  swd_sync u_acknowledge_sync (
    .clk  (source_clk),
    .rst_n(source_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_seen)
  );

  swd_sync u_link_down_sync (
    .clk  (source_clk),
    .rst_n(source_rst_n),
    .d    (link_down),
    .q    (link_down_seen)
  );

  swd_sync u_request_sync (
    .clk  (destination_clk),
    .rst_n(destination_rst_n),
    .d    (request),
    .q    (request_seen)
  );

  swd_sync u_alive_sync (
    .clk  (destination_clk),
    .rst_n(destination_rst_n),
    .d    (alive),
    .q    (alive_seen)
  );

  // SOURCE SIDE
  logic source_new;
  logic source_take;        // source_data is taken at this edge
  logic transfer_clk;

  assign source_busy = (source_state != SOURCE_IDLE) || acknowledge_seen || link_down_seen;
  assign source_take = (source_state == SOURCE_IDLE) && source_load && !source_busy && source_new;

  // A word equal to the one last sent is sent again only after a source reset or a link_down,
  // because the destination may have been reset since.
  if (ON_CHANGE) begin : g_on_change
    logic resend;

    always_ff @(posedge source_clk or negedge source_rst_n) begin
      if (!source_rst_n) begin
        resend <= 1'b1;
      end else if (link_down_seen) begin
        resend <= 1'b1;
      end else if (source_take) begin
        resend <= 1'b0;
      end
    end

    assign source_new = resend || (source_data != transfer);
  end else begin : g_every_load
    assign source_new = 1'b1;
  end

  swd_clock_gate u_transfer_gate (
    .clk         (source_clk),
    .rst_n       (source_rst_n),
    .enable      (source_take),
    .test_enable (test_enable),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      transfer <= '0;
    end else begin
      transfer <= source_data;
    end
  end

  // After its reset the source keeps alive low until it has seen link_down high.
  // The destination has then dropped any capture or acknowledge of the old request.
  // A destination reset raises link_down, and a request still open is raised again.
  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      source_state <= SOURCE_LINK;
      request <= 1'b0;
      alive <= 1'b0;
    end else begin
      case (source_state)
        SOURCE_LINK: begin
          if (link_down_seen) begin
            alive <= 1'b1;
            source_state <= SOURCE_IDLE;
          end
        end
        SOURCE_IDLE: begin
          if (source_take) begin
            request <= 1'b1;
            source_state <= SOURCE_REQUEST;
          end
        end
        SOURCE_REQUEST: begin
          if (acknowledge_seen) begin
            request <= 1'b0;
            source_state <= SOURCE_RELEASE;
          end else if (link_down_seen) begin
            request <= 1'b0;
            source_state <= SOURCE_RETRY;
          end
        end
        SOURCE_RELEASE: begin
          if (!acknowledge_seen) begin
            source_state <= SOURCE_IDLE;
          end
        end
        SOURCE_RETRY: begin
          if (!link_down_seen && !acknowledge_seen) begin
            request <= 1'b1;
            source_state <= SOURCE_REQUEST;
          end
        end
        default: begin
          request <= 1'b0;
          alive <= 1'b0;
          source_state <= SOURCE_LINK;
        end
      endcase
    end
  end

  // DESTINATION SIDE
  logic capture;            // transfer is taken into the shadow at this edge
  logic commit;             // the shadow is committed at this edge
  logic shadow_clk;
  logic data_clk;

  assign capture = alive_seen && (destination_state == DESTINATION_IDLE) && !link_down && request_seen;
  assign commit = alive_seen && (destination_state == DESTINATION_SETTLE) && request_seen
                && (settle_count == SETTLE_LAST);

  swd_clock_gate u_shadow_gate (
    .clk         (destination_clk),
    .rst_n       (destination_rst_n),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (shadow_clk)
  );

  swd_clock_gate u_data_gate (
    .clk         (destination_clk),
    .rst_n       (destination_rst_n),
    .enable      (commit),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge shadow_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      shadow <= '0;
    end else begin
      shadow <= transfer;
    end
  end

  always_ff @(posedge data_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      destination_data <= '0;
    end else begin
      destination_data <= shadow;
    end
  end

  // The word is captured into the shadow when the request is seen and committed
  // three cycles later only if the request is still seen high. The last check
  // samples the request a full cycle after the capture, so a source reset that
  // tore the captured word is always caught and the word is dropped.
  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      destination_state <= DESTINATION_IDLE;
      acknowledge <= 1'b0;
      link_down <= 1'b1;
      settle_count <= '0;
      destination_update <= 1'b0;
    end else begin
      destination_update <= 1'b0;
      if (!alive_seen) begin
        destination_state <= DESTINATION_IDLE;
        acknowledge <= 1'b0;
        link_down <= 1'b1;
      end else begin
        case (destination_state)
          DESTINATION_IDLE: begin
            if (link_down) begin
              link_down <= request_seen;
            end else if (request_seen) begin
              settle_count <= '0;
              destination_state <= DESTINATION_SETTLE;
            end
          end
          DESTINATION_SETTLE: begin
            if (!request_seen) begin
              destination_state <= DESTINATION_IDLE;
            end else if (settle_count == SETTLE_LAST) begin
              destination_update <= 1'b1;
              acknowledge <= 1'b1;
              destination_state <= DESTINATION_ACKNOWLEDGE;
            end else begin
              settle_count <= settle_count + 2'd1;
            end
          end
          DESTINATION_ACKNOWLEDGE: begin
            if (!request_seen) begin
              acknowledge <= 1'b0;
              destination_state <= DESTINATION_IDLE;
            end
          end
          default: begin
            acknowledge <= 1'b0;
            destination_state <= DESTINATION_IDLE;
          end
        endcase
      end
    end
  end

endmodule
