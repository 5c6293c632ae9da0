// Lifetime table: state, layers, scale and shift of the 32 tags.
module lifetime_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // STATE PORT
  input  logic [4:0]   port_tag,
  input  logic         port_write,
  input  logic [2:0]   port_next,
  input  logic         port_open,          // latch the consumer layer for this use

  // ALL ENTRIES
  output logic [95:0]  states,             // tag t in [3t+2:3t]
  output logic [255:0] layers,             // consumer layer of the current use

  // TCFG
  input  logic         config_write,
  input  logic [4:0]   config_tag,
  input  logic [27:0]  config_data,
  input  logic [4:0]   read_tag,
  output logic [27:0]  read_config,
  output logic [2:0]   read_state,
  input  logic [4:0]   decoder_tag,
  output logic [27:0]  decoder_config
);

  logic [95:0]  state_bus;
  logic [895:0] config_bus;

  // ENTRIES
  for (genvar t = 0; t < 32; t++) begin : g_entry
    logic        config_clk;
    logic        layer_clk;
    logic        open_here;
    logic [2:0]  state;
    logic [27:0] config_word;
    logic [7:0]  layer;

    assign open_here = port_write & port_open & (port_tag == 5'(t));

    clock_gate u_config_gate (
      .clk         (clk),
      .enable      (config_write & (config_tag == 5'(t))),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (config_clk)
    );

    clock_gate u_layer_gate (
      .clk         (clk),
      .enable      (open_here),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (layer_clk)
    );

    always_ff @(posedge config_clk) begin
      if (!rst_n) begin
        config_word <= '0;
      end else begin
        config_word <= config_data;
      end
    end

    always_ff @(posedge layer_clk) begin
      if (!rst_n) begin
        layer <= '0;
      end else begin
        layer <= config_word[15:8];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= 3'd0;
      end else if (port_write && port_tag == 5'(t)) begin
        state <= port_next;
      end
    end

    assign state_bus[3*t +: 3] = state;
    assign config_bus[28*t +: 28] = config_word;
    assign layers[8*t +: 8] = layer;
  end

  // READS
  assign states = state_bus;
  assign read_config = config_bus[28*read_tag +: 28];
  assign read_state = state_bus[3*read_tag +: 3];
  assign decoder_config = config_bus[28*decoder_tag +: 28];

endmodule
