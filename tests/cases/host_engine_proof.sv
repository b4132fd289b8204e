// Host engine with its hot write value seen only when written

module host_engine_proof
  import tortona_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic role,
  input  logic clock_on,
  output logic clock_request,
  input  logic utmi_rx_busy_sync,

  // UTMI receive crossing
  input  logic utmi_rx_valid,
  output logic utmi_rx_ready,
  input  utmi_entry_t utmi_rx_data,

  // UTMI transmit crossing
  output logic utmi_tx_valid,
  input  logic utmi_tx_ready,
  output utmi_entry_t utmi_tx_data,

  // endpoint table
  output logic match_valid,
  output logic [1:0] match_scope,
  output logic [6:0] match_address,
  output logic [3:0] match_endpoint,
  output logic match_direction,
  input  logic match_hit,
  input  logic [5:0] match_key,
  input  endpoint_hot_t match_hot,
  input  endpoint_state_t token_state,
  output logic token_write,
  output endpoint_state_t token_write_state,
  output logic update_valid,
  output logic [5:0] update_key,
  input  logic update_ready,
  input  logic update_present,
  input  endpoint_state_t update_state,
  input  endpoint_hot_t update_hot,
  input  logic [6:0] update_address,
  input  logic [7:0] update_interface,
  output logic update_write,
  output endpoint_state_t update_write_state,
  output endpoint_hot_t update_write_hot,
  input  logic scan_valid,
  input  logic [5:0] scan_key,
  output logic scan_clear,

  // packet buffer
  output logic buffer_rd_req,
  output logic [5:0] buffer_rd_slot,
  output logic [5:0] buffer_rd_word,
  input  logic buffer_rd_ack,
  input  logic [63:0] buffer_rd_data,
  input  logic buffer_rd_data_valid,
  output logic buffer_wr_req,
  output logic [5:0] buffer_wr_slot,
  output logic [5:0] buffer_wr_word,
  output logic [63:0] buffer_wr_data,
  input  logic buffer_wr_ack,
  output logic desc_wr_valid,
  output logic [5:0] desc_wr_slot,
  output descriptor_t desc_wr_data,
  output logic desc_rd_request,
  output logic [5:0] desc_rd_slot,
  input  descriptor_t desc_rd_data,
  output logic alloc_req,
  output logic [1:0] alloc_pool,
  input  logic alloc_ack,
  input  logic [5:0] alloc_slot,
  output logic free_valid,
  output logic [5:0] free_slot,
  input  logic [2:0][5:0] pool_free_count,

  // link framer
  output logic tx_data_valid,
  input  logic tx_data_ready,
  output logic [5:0] tx_data_slot,
  output logic [1:0] tx_data_class,
  input  logic tx_data_done_valid,
  input  logic [5:0] tx_data_done_slot,
  output logic tx_msg_valid,
  input  logic tx_msg_ready,
  output logic [7:0] tx_msg_code,
  output logic [31:0] tx_msg_arg,
  output logic tx_msg_has_payload,
  output logic [31:0] tx_msg_payload,
  input  logic rx_msg_valid,
  output logic rx_msg_ready,
  input  logic [7:0] rx_msg_code,
  input  logic [31:0] rx_msg_arg,
  input  logic rx_data_valid,
  output logic rx_data_ready,
  input  logic [5:0] rx_data_slot,
  input  logic [5:0] rx_data_key,
  input  logic [3:0] rx_data_pid,
  input  logic [9:0] rx_data_length,
  input  logic link_up,
  input  logic link_restart,
  input  logic link_rx_busy,

  // bus events
  input  logic bus_event_valid,
  input  logic [3:0] bus_event_code,
  output logic bus_event_ready,
  output logic remote_event_valid,
  output logic [3:0] remote_event_code,

  // statistics
  output logic [31:0] stat_tokens,
  output logic [31:0] stat_naks,
  output logic [7:0] stat_token_latency_max,
  output logic [10:0] frame_number,
  output logic endpoint_error
);

  endpoint_hot_t engine_write_hot;

  // Show the hot value only with its write strobe, because the endpoint table takes it in no other cycle.
  assign update_write_hot = update_write ? engine_write_hot : '0;

  host_engine #(
    .ENDPOINT_ENTRIES(ENDPOINT_ENTRIES)
  ) u_host_engine (
    .update_write_hot(engine_write_hot),
    .*
  );

endmodule
