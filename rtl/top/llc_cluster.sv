module llc_cluster (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         west_req_valid,
  output logic         west_req_ready,
  input  logic [79:0]  west_req_header,
  input  logic [255:0] west_req_data,
  output logic         west_rsp_valid,
  input  logic         west_rsp_ready,
  output logic [23:0]  west_rsp_header,
  output logic [255:0] west_rsp_data,

  input  logic         east_req_valid,
  output logic         east_req_ready,
  input  logic [79:0]  east_req_header,
  input  logic [255:0] east_req_data,
  output logic         east_rsp_valid,
  input  logic         east_rsp_ready,
  output logic [23:0]  east_rsp_header,
  output logic [255:0] east_rsp_data
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // resets and sample clock
  logic       synchronized_rst_n;
  logic       core_rst_n;
  logic [7:0] slice_rst_n;
  logic       sensor_rst_n;
  logic       slices_ready;
  logic       sensor_reset_request;
  logic [7:0] slice_init_done;
  logic       sample_clk;
  logic       crossing_enable;

  reset_controller u_reset_controller (
    .clk(clk),
    .rst_n(rst_n),
    .sensor_reset_request(sensor_reset_request),
    .crossing_enable(crossing_enable),
    .slice_init_done(slice_init_done),
    .synchronized_rst_n(synchronized_rst_n),
    .core_rst_n(core_rst_n),
    .slice_rst_n(slice_rst_n),
    .sensor_rst_n(sensor_rst_n),
    .slices_ready(slices_ready)
  );

  clock_divider u_clock_divider (
    .clk(clk),
    .rst_n(synchronized_rst_n),
    .test_mode(test_mode),
    .sample_clk(sample_clk),
    .crossing_enable(crossing_enable)
  );

  // Ready falls with the synchronized reset, a cycle before the stretched reset reaches the ingress,
  // so that no beat is taken on the edge where the reset acts.
  logic ports_enabled;

  assign ports_enabled = slices_ready & synchronized_rst_n;

  // request broadcast
  localparam int CONFIG_DEPTH = 4;

  logic [8:0]   west_bus_valid;
  logic [79:0]  west_bus_header;
  logic [255:0] west_bus_data;
  logic [8:0]   east_bus_valid;
  logic [79:0]  east_bus_header;
  logic [255:0] east_bus_data;
  logic [7:0]   slice_west_credit;
  logic [7:0]   slice_east_credit;
  logic [1:0]   decoder_credit;

  mesh_ingress #(
    .DECODER_CREDITS(CONFIG_DEPTH)
  ) u_west_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .enable(ports_enabled),
    .req_valid(west_req_valid),
    .req_ready(west_req_ready),
    .req_header(west_req_header),
    .req_data(west_req_data),
    .slice_credit(slice_west_credit),
    .decoder_credit(decoder_credit[0]),
    .bus_valid(west_bus_valid),
    .bus_header(west_bus_header),
    .bus_data(west_bus_data)
  );

  mesh_ingress #(
    .DECODER_CREDITS(CONFIG_DEPTH)
  ) u_east_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .enable(ports_enabled),
    .req_valid(east_req_valid),
    .req_ready(east_req_ready),
    .req_header(east_req_header),
    .req_data(east_req_data),
    .slice_credit(slice_east_credit),
    .decoder_credit(decoder_credit[1]),
    .bus_valid(east_bus_valid),
    .bus_header(east_bus_header),
    .bus_data(east_bus_data)
  );

  // slices
  logic [7:0]        slice_rsp_west_request;
  logic [7:0]        slice_rsp_east_request;
  logic [7:0][1:0]   slice_rsp_beats;
  logic [8:0]        west_grant;
  logic [8:0]        east_grant;
  logic [7:0]        slice_rsp_valid;
  logic [7:0]        slice_rsp_east;
  logic [7:0][23:0]  slice_rsp_header;
  logic [7:0][255:0] slice_rsp_data;
  logic [7:0][1:0]   slice_scan_out;
  logic [7:0]        error_tag_corrected;
  logic [7:0]        error_tag_uncorrectable;
  logic [7:0]        error_data_corrected;
  logic [7:0]        error_data_uncorrectable;
  logic              insert_distant;
  logic [7:0]        inject_valid;
  logic              inject_data;
  logic [2:0]        inject_index;
  logic [63:0]       inject_mask;

  llc_slice u_slice_0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(slice_scan_out[0]),
    .west_req_valid(west_bus_valid[0]),
    .west_req_header(west_bus_header),
    .west_req_data(west_bus_data),
    .west_req_credit(slice_west_credit[0]),
    .east_req_valid(east_bus_valid[0]),
    .east_req_header(east_bus_header),
    .east_req_data(east_bus_data),
    .east_req_credit(slice_east_credit[0]),
    .rsp_west_request(slice_rsp_west_request[0]),
    .rsp_east_request(slice_rsp_east_request[0]),
    .rsp_beats(slice_rsp_beats[0]),
    .rsp_west_grant(west_grant[0]),
    .rsp_east_grant(east_grant[0]),
    .rsp_valid(slice_rsp_valid[0]),
    .rsp_east(slice_rsp_east[0]),
    .rsp_header(slice_rsp_header[0]),
    .rsp_data(slice_rsp_data[0]),
    .cfg_insert_distant(insert_distant),
    .cfg_inject_valid(inject_valid[0]),
    .cfg_inject_data(inject_data),
    .cfg_inject_index(inject_index),
    .cfg_inject_mask(inject_mask),
    .cfg_init_done(slice_init_done[0]),
    .cfg_error_tag_corrected(error_tag_corrected[0]),
    .cfg_error_tag_uncorrectable(error_tag_uncorrectable[0]),
    .cfg_error_data_corrected(error_data_corrected[0]),
    .cfg_error_data_uncorrectable(error_data_uncorrectable[0])
  );

  llc_slice u_slice_1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(slice_scan_out[1]),
    .west_req_valid(west_bus_valid[1]),
    .west_req_header(west_bus_header),
    .west_req_data(west_bus_data),
    .west_req_credit(slice_west_credit[1]),
    .east_req_valid(east_bus_valid[1]),
    .east_req_header(east_bus_header),
    .east_req_data(east_bus_data),
    .east_req_credit(slice_east_credit[1]),
    .rsp_west_request(slice_rsp_west_request[1]),
    .rsp_east_request(slice_rsp_east_request[1]),
    .rsp_beats(slice_rsp_beats[1]),
    .rsp_west_grant(west_grant[1]),
    .rsp_east_grant(east_grant[1]),
    .rsp_valid(slice_rsp_valid[1]),
    .rsp_east(slice_rsp_east[1]),
    .rsp_header(slice_rsp_header[1]),
    .rsp_data(slice_rsp_data[1]),
    .cfg_insert_distant(insert_distant),
    .cfg_inject_valid(inject_valid[1]),
    .cfg_inject_data(inject_data),
    .cfg_inject_index(inject_index),
    .cfg_inject_mask(inject_mask),
    .cfg_init_done(slice_init_done[1]),
    .cfg_error_tag_corrected(error_tag_corrected[1]),
    .cfg_error_tag_uncorrectable(error_tag_uncorrectable[1]),
    .cfg_error_data_corrected(error_data_corrected[1]),
    .cfg_error_data_uncorrectable(error_data_uncorrectable[1])
  );

  llc_slice u_slice_2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(slice_scan_out[2]),
    .west_req_valid(west_bus_valid[2]),
    .west_req_header(west_bus_header),
    .west_req_data(west_bus_data),
    .west_req_credit(slice_west_credit[2]),
    .east_req_valid(east_bus_valid[2]),
    .east_req_header(east_bus_header),
    .east_req_data(east_bus_data),
    .east_req_credit(slice_east_credit[2]),
    .rsp_west_request(slice_rsp_west_request[2]),
    .rsp_east_request(slice_rsp_east_request[2]),
    .rsp_beats(slice_rsp_beats[2]),
    .rsp_west_grant(west_grant[2]),
    .rsp_east_grant(east_grant[2]),
    .rsp_valid(slice_rsp_valid[2]),
    .rsp_east(slice_rsp_east[2]),
    .rsp_header(slice_rsp_header[2]),
    .rsp_data(slice_rsp_data[2]),
    .cfg_insert_distant(insert_distant),
    .cfg_inject_valid(inject_valid[2]),
    .cfg_inject_data(inject_data),
    .cfg_inject_index(inject_index),
    .cfg_inject_mask(inject_mask),
    .cfg_init_done(slice_init_done[2]),
    .cfg_error_tag_corrected(error_tag_corrected[2]),
    .cfg_error_tag_uncorrectable(error_tag_uncorrectable[2]),
    .cfg_error_data_corrected(error_data_corrected[2]),
    .cfg_error_data_uncorrectable(error_data_uncorrectable[2])
  );

  llc_slice u_slice_3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(slice_scan_out[3]),
    .west_req_valid(west_bus_valid[3]),
    .west_req_header(west_bus_header),
    .west_req_data(west_bus_data),
    .west_req_credit(slice_west_credit[3]),
    .east_req_valid(east_bus_valid[3]),
    .east_req_header(east_bus_header),
    .east_req_data(east_bus_data),
    .east_req_credit(slice_east_credit[3]),
    .rsp_west_request(slice_rsp_west_request[3]),
    .rsp_east_request(slice_rsp_east_request[3]),
    .rsp_beats(slice_rsp_beats[3]),
    .rsp_west_grant(west_grant[3]),
    .rsp_east_grant(east_grant[3]),
    .rsp_valid(slice_rsp_valid[3]),
    .rsp_east(slice_rsp_east[3]),
    .rsp_header(slice_rsp_header[3]),
    .rsp_data(slice_rsp_data[3]),
    .cfg_insert_distant(insert_distant),
    .cfg_inject_valid(inject_valid[3]),
    .cfg_inject_data(inject_data),
    .cfg_inject_index(inject_index),
    .cfg_inject_mask(inject_mask),
    .cfg_init_done(slice_init_done[3]),
    .cfg_error_tag_corrected(error_tag_corrected[3]),
    .cfg_error_tag_uncorrectable(error_tag_uncorrectable[3]),
    .cfg_error_data_corrected(error_data_corrected[3]),
    .cfg_error_data_uncorrectable(error_data_uncorrectable[3])
  );

  llc_slice u_slice_4 (
    .clk(clk),
    .rst_n(slice_rst_n[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(slice_scan_out[4]),
    .west_req_valid(west_bus_valid[4]),
    .west_req_header(west_bus_header),
    .west_req_data(west_bus_data),
    .west_req_credit(slice_west_credit[4]),
    .east_req_valid(east_bus_valid[4]),
    .east_req_header(east_bus_header),
    .east_req_data(east_bus_data),
    .east_req_credit(slice_east_credit[4]),
    .rsp_west_request(slice_rsp_west_request[4]),
    .rsp_east_request(slice_rsp_east_request[4]),
    .rsp_beats(slice_rsp_beats[4]),
    .rsp_west_grant(west_grant[4]),
    .rsp_east_grant(east_grant[4]),
    .rsp_valid(slice_rsp_valid[4]),
    .rsp_east(slice_rsp_east[4]),
    .rsp_header(slice_rsp_header[4]),
    .rsp_data(slice_rsp_data[4]),
    .cfg_insert_distant(insert_distant),
    .cfg_inject_valid(inject_valid[4]),
    .cfg_inject_data(inject_data),
    .cfg_inject_index(inject_index),
    .cfg_inject_mask(inject_mask),
    .cfg_init_done(slice_init_done[4]),
    .cfg_error_tag_corrected(error_tag_corrected[4]),
    .cfg_error_tag_uncorrectable(error_tag_uncorrectable[4]),
    .cfg_error_data_corrected(error_data_corrected[4]),
    .cfg_error_data_uncorrectable(error_data_uncorrectable[4])
  );

  llc_slice u_slice_5 (
    .clk(clk),
    .rst_n(slice_rst_n[5]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(slice_scan_out[5]),
    .west_req_valid(west_bus_valid[5]),
    .west_req_header(west_bus_header),
    .west_req_data(west_bus_data),
    .west_req_credit(slice_west_credit[5]),
    .east_req_valid(east_bus_valid[5]),
    .east_req_header(east_bus_header),
    .east_req_data(east_bus_data),
    .east_req_credit(slice_east_credit[5]),
    .rsp_west_request(slice_rsp_west_request[5]),
    .rsp_east_request(slice_rsp_east_request[5]),
    .rsp_beats(slice_rsp_beats[5]),
    .rsp_west_grant(west_grant[5]),
    .rsp_east_grant(east_grant[5]),
    .rsp_valid(slice_rsp_valid[5]),
    .rsp_east(slice_rsp_east[5]),
    .rsp_header(slice_rsp_header[5]),
    .rsp_data(slice_rsp_data[5]),
    .cfg_insert_distant(insert_distant),
    .cfg_inject_valid(inject_valid[5]),
    .cfg_inject_data(inject_data),
    .cfg_inject_index(inject_index),
    .cfg_inject_mask(inject_mask),
    .cfg_init_done(slice_init_done[5]),
    .cfg_error_tag_corrected(error_tag_corrected[5]),
    .cfg_error_tag_uncorrectable(error_tag_uncorrectable[5]),
    .cfg_error_data_corrected(error_data_corrected[5]),
    .cfg_error_data_uncorrectable(error_data_uncorrectable[5])
  );

  llc_slice u_slice_6 (
    .clk(clk),
    .rst_n(slice_rst_n[6]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(slice_scan_out[6]),
    .west_req_valid(west_bus_valid[6]),
    .west_req_header(west_bus_header),
    .west_req_data(west_bus_data),
    .west_req_credit(slice_west_credit[6]),
    .east_req_valid(east_bus_valid[6]),
    .east_req_header(east_bus_header),
    .east_req_data(east_bus_data),
    .east_req_credit(slice_east_credit[6]),
    .rsp_west_request(slice_rsp_west_request[6]),
    .rsp_east_request(slice_rsp_east_request[6]),
    .rsp_beats(slice_rsp_beats[6]),
    .rsp_west_grant(west_grant[6]),
    .rsp_east_grant(east_grant[6]),
    .rsp_valid(slice_rsp_valid[6]),
    .rsp_east(slice_rsp_east[6]),
    .rsp_header(slice_rsp_header[6]),
    .rsp_data(slice_rsp_data[6]),
    .cfg_insert_distant(insert_distant),
    .cfg_inject_valid(inject_valid[6]),
    .cfg_inject_data(inject_data),
    .cfg_inject_index(inject_index),
    .cfg_inject_mask(inject_mask),
    .cfg_init_done(slice_init_done[6]),
    .cfg_error_tag_corrected(error_tag_corrected[6]),
    .cfg_error_tag_uncorrectable(error_tag_uncorrectable[6]),
    .cfg_error_data_corrected(error_data_corrected[6]),
    .cfg_error_data_uncorrectable(error_data_uncorrectable[6])
  );

  llc_slice u_slice_7 (
    .clk(clk),
    .rst_n(slice_rst_n[7]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(slice_scan_out[7]),
    .west_req_valid(west_bus_valid[7]),
    .west_req_header(west_bus_header),
    .west_req_data(west_bus_data),
    .west_req_credit(slice_west_credit[7]),
    .east_req_valid(east_bus_valid[7]),
    .east_req_header(east_bus_header),
    .east_req_data(east_bus_data),
    .east_req_credit(slice_east_credit[7]),
    .rsp_west_request(slice_rsp_west_request[7]),
    .rsp_east_request(slice_rsp_east_request[7]),
    .rsp_beats(slice_rsp_beats[7]),
    .rsp_west_grant(west_grant[7]),
    .rsp_east_grant(east_grant[7]),
    .rsp_valid(slice_rsp_valid[7]),
    .rsp_east(slice_rsp_east[7]),
    .rsp_header(slice_rsp_header[7]),
    .rsp_data(slice_rsp_data[7]),
    .cfg_insert_distant(insert_distant),
    .cfg_inject_valid(inject_valid[7]),
    .cfg_inject_data(inject_data),
    .cfg_inject_index(inject_index),
    .cfg_inject_mask(inject_mask),
    .cfg_init_done(slice_init_done[7]),
    .cfg_error_tag_corrected(error_tag_corrected[7]),
    .cfg_error_tag_uncorrectable(error_tag_uncorrectable[7]),
    .cfg_error_data_corrected(error_data_corrected[7]),
    .cfg_error_data_uncorrectable(error_data_uncorrectable[7])
  );

  // configuration decoder
  logic [1:0]       decoder_request;
  logic [1:0]       decoder_valid;
  logic [1:0][23:0] decoder_header;
  logic [1:0][31:0] decoder_data;
  logic [3:0]       sensor_channel_request;
  logic             sensor_start_request;
  logic             sensor_start_taken;
  logic [11:0]      sensor_status_code;
  logic [3:0]       sensor_status_channel;
  logic             sensor_status_done;
  logic             sensor_status_busy;
  logic             sensor_flush_pending;

  config_decoder #(
    .REQUEST_DEPTH(CONFIG_DEPTH)
  ) u_config_decoder (
    .clk(clk),
    .rst_n(core_rst_n),
    .request_valid({east_bus_valid[8], west_bus_valid[8]}),
    .request_header({east_bus_header, west_bus_header}),
    .request_data({east_bus_data[31:0], west_bus_data[31:0]}),
    .request_credit(decoder_credit),
    .response_request(decoder_request),
    .response_grant({east_grant[8], west_grant[8]}),
    .response_valid(decoder_valid),
    .response_header(decoder_header),
    .response_data(decoder_data),
    .insert_distant(insert_distant),
    .inject_valid(inject_valid),
    .inject_data(inject_data),
    .inject_index(inject_index),
    .inject_mask(inject_mask),
    .error_tag_corrected(error_tag_corrected),
    .error_tag_uncorrectable(error_tag_uncorrectable),
    .error_data_corrected(error_data_corrected),
    .error_data_uncorrectable(error_data_uncorrectable),
    .slices_ready(slices_ready),
    .crossing_enable(crossing_enable),
    .sensor_channel(sensor_channel_request),
    .sensor_start(sensor_start_request),
    .sensor_start_taken(sensor_start_taken),
    .sensor_reset(sensor_reset_request),
    .sensor_code(sensor_status_code),
    .sensor_code_channel(sensor_status_channel),
    .sensor_done(sensor_status_done),
    .sensor_busy(sensor_status_busy),
    .sensor_flush_pending(sensor_flush_pending)
  );

  // response arbitration
  logic west_credit_return;
  logic east_credit_return;

  response_arbiter u_west_arbiter (
    .clk(clk),
    .rst_n(core_rst_n),
    .request({decoder_request[0], slice_rsp_west_request}),
    .beats({2'd1, slice_rsp_beats}),
    .credit_return(west_credit_return),
    .grant(west_grant)
  );

  response_arbiter u_east_arbiter (
    .clk(clk),
    .rst_n(core_rst_n),
    .request({decoder_request[1], slice_rsp_east_request}),
    .beats({2'd1, slice_rsp_beats}),
    .credit_return(east_credit_return),
    .grant(east_grant)
  );

  // response merge and egress
  logic         west_merged_valid;
  logic [23:0]  west_merged_header;
  logic [255:0] west_merged_data;
  logic         east_merged_valid;
  logic [23:0]  east_merged_header;
  logic [255:0] east_merged_data;

  response_merge #(
    .EAST(1'b0)
  ) u_west_merge (
    .slice_valid(slice_rsp_valid),
    .slice_east(slice_rsp_east),
    .slice_header(slice_rsp_header),
    .slice_data(slice_rsp_data),
    .decoder_valid(decoder_valid[0]),
    .decoder_header(decoder_header[0]),
    .decoder_data(decoder_data[0]),
    .merged_valid(west_merged_valid),
    .merged_header(west_merged_header),
    .merged_data(west_merged_data)
  );

  response_merge #(
    .EAST(1'b1)
  ) u_east_merge (
    .slice_valid(slice_rsp_valid),
    .slice_east(slice_rsp_east),
    .slice_header(slice_rsp_header),
    .slice_data(slice_rsp_data),
    .decoder_valid(decoder_valid[1]),
    .decoder_header(decoder_header[1]),
    .decoder_data(decoder_data[1]),
    .merged_valid(east_merged_valid),
    .merged_header(east_merged_header),
    .merged_data(east_merged_data)
  );

  mesh_egress u_west_egress (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(west_merged_valid),
    .in_header(west_merged_header),
    .in_data(west_merged_data),
    .rsp_valid(west_rsp_valid),
    .rsp_ready(west_rsp_ready),
    .rsp_header(west_rsp_header),
    .rsp_data(west_rsp_data),
    .credit_return(west_credit_return)
  );

  mesh_egress u_east_egress (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(east_merged_valid),
    .in_header(east_merged_header),
    .in_data(east_merged_data),
    .rsp_valid(east_rsp_valid),
    .rsp_ready(east_rsp_ready),
    .rsp_header(east_rsp_header),
    .rsp_data(east_rsp_data),
    .credit_return(east_credit_return)
  );

  // sensor
  logic [3:0]  sensor_channel;
  logic        sensor_start;
  logic [11:0] sensor_code;
  logic        sensor_done;

  sensor_interface u_sensor_interface (
    .sample_clk(sample_clk),
    .rst_n(sensor_rst_n),
    .start_request(sensor_start_request),
    .channel_request(sensor_channel_request),
    .start_taken(sensor_start_taken),
    .sensor_channel(sensor_channel),
    .sensor_start(sensor_start),
    .sensor_code(sensor_code),
    .sensor_done(sensor_done),
    .code(sensor_status_code),
    .code_channel(sensor_status_channel),
    .done(sensor_status_done),
    .busy(sensor_status_busy),
    .flush_pending(sensor_flush_pending)
  );

  thermal_voltage_sensor u_sensor (
    .sample_clk(sample_clk),
    .channel(sensor_channel),
    .start(sensor_start),
    .code(sensor_code),
    .done(sensor_done)
  );

  // response grants, over both ports. The checks are off while the reset pin is low too, because
  // the registers hold their power-up values until the synchronized reset has acted.
  for (genvar slice = 0; slice < 8; slice++) begin : g_grant_check
    single_grant: assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
      west_grant[slice] |-> !east_grant[slice]);

    // A grant is sampled one edge after the beats it was given for. The grants are written out in
    // full because the simulator takes the past of a local wire one edge late.
    grant_after_beats: assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
      (west_grant[slice] | east_grant[slice])
      |-> !($past(west_grant[slice] | east_grant[slice]) & ($past(slice_rsp_beats[slice], 2) >= 2'd2))
          & !($past(west_grant[slice] | east_grant[slice], 2) & ($past(slice_rsp_beats[slice], 3) == 2'd3)));
  end

  // The slice reset term counts only the release cycle after a stretched reset, because before
  // the first reset the registers behind ready hold no known value.
  ready_in_reset: assert property (@(posedge clk) disable iff (!rst_n)
    (!synchronized_rst_n | !core_rst_n | ((slice_rst_n != 8'hFF) & !$past(core_rst_n)))
    |-> !west_req_ready & !east_req_ready);

endmodule
