module scan_shift_tb;

    logic       scan_clk = 1'b0;
    logic [7:0] scan_in = '0;
    logic [7:0] scan_out;

    // shift mode: every register on scan_clk, reset synchronizers bypassed
    mtf dut (
        .clk(1'b0),
        .ctl_clken(1'b0),
        .rst_n(1'b1),
        .ctl_rst_n(1'b1),
        .s_axis_tdata(64'd0),
        .s_axis_tvalid(1'b0),
        .s_axis_tlast(1'b0),
        .s_axis_tready(),
        .m_axis_tdata(),
        .m_axis_tvalid(),
        .m_axis_tlast(),
        .m_axis_tready(1'b0),
        .s_axil_awaddr(12'd0),
        .s_axil_awvalid(1'b0),
        .s_axil_awready(),
        .s_axil_wdata(32'd0),
        .s_axil_wstrb(4'd0),
        .s_axil_wvalid(1'b0),
        .s_axil_wready(),
        .s_axil_bresp(),
        .s_axil_bvalid(),
        .s_axil_bready(1'b0),
        .s_axil_araddr(12'd0),
        .s_axil_arvalid(1'b0),
        .s_axil_arready(),
        .s_axil_rdata(),
        .s_axil_rresp(),
        .s_axil_rvalid(),
        .s_axil_rready(1'b0),
        .irq(),
        .scan_clk(scan_clk),
        .test_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // scan_in changes 10 ns after the falling edge, so that a chain led by
    // falling-edge flops samples it cleanly, and scan_out is read just
    // before the rising edge
    initial begin
        string stimulus_file;
        string response_file;
        int    stimulus;
        int    response;
        int    value;
        int    shifts;

        if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
            $fatal(1, "scan_shift_tb: +stimulus= and +response= are required");
        end
        stimulus = $fopen(stimulus_file, "r");
        if (stimulus == 0) begin
            $fatal(1, "scan_shift_tb: cannot read %s", stimulus_file);
        end
        response = $fopen(response_file, "w");
        if (response == 0) begin
            $fatal(1, "scan_shift_tb: cannot write %s", response_file);
        end

        shifts = 0;
        while ($fscanf(stimulus, "%h\n", value) == 1) begin
            scan_in = value[7:0];
            #10;
            $fwrite(response, "%02h\n", scan_out);
            scan_clk = 1'b1;
            #20;
            scan_clk = 1'b0;
            #10;
            shifts++;
        end

        $fclose(stimulus);
        $fclose(response);
        $display("scan_shift_tb: %0d shifts", shifts);
        $finish;
    end

endmodule
