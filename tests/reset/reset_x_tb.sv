`timescale 1ns/1ps

module reset_x_tb;

    // reset inputs held low for exactly their minimum times
    localparam realtime CORE_LOW = 40ns;
    localparam realtime CONTROL_LOW = 80ns;
    localparam realtime AFTER_RELEASE = 400ns;

    // ports at idle values
    logic        clk = 1'b0;
    logic        ctl_clken = 1'b0;
    logic        rst_n = 1'b1;
    logic        ctl_rst_n = 1'b1;
    logic [63:0] s_axis_tdata = '0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tlast = 1'b0;
    logic        s_axis_tready;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tlast;
    logic        m_axis_tready = 1'b1;
    logic [11:0] s_axil_awaddr = '0;
    logic        s_axil_awvalid = 1'b0;
    logic        s_axil_awready;
    logic [31:0] s_axil_wdata = '0;
    logic [3:0]  s_axil_wstrb = '0;
    logic        s_axil_wvalid = 1'b0;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic        s_axil_bready = 1'b1;
    logic [11:0] s_axil_araddr = '0;
    logic        s_axil_arvalid = 1'b0;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;
    logic        s_axil_rready = 1'b1;
    logic        irq;
    logic        scan_clk = 1'b0;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    mtf dut (.*);

    always #5ns clk = ~clk;
    always #20ns scan_clk = ~scan_clk;

    // ctl_clken is high in every second core cycle
    always @(posedge clk) begin
        ctl_clken <= ~ctl_clken;
    end

    // control outputs, the first three on the core reset, the rest on the control reset
    localparam int OUTPUTS = 9;
    localparam int CORE_OUTPUTS = 3;

    logic [OUTPUTS-1:0] control;

    assign control = {irq, s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready, s_axil_awready,
                      m_axis_tlast, m_axis_tvalid, s_axis_tready};

    function automatic string output_name(input int i);
        case (i)
            0: return "s_axis_tready";
            1: return "m_axis_tvalid";
            2: return "m_axis_tlast";
            3: return "s_axil_awready";
            4: return "s_axil_wready";
            5: return "s_axil_bvalid";
            6: return "s_axil_arready";
            7: return "s_axil_rvalid";
            default: return "irq";
        endcase
    endfunction

    // data outputs, unknown allowed while their valid is low
    localparam int DATA_OUTPUTS = 4;

    logic [DATA_OUTPUTS-1:0] data_unknown;
    logic [DATA_OUTPUTS-1:0] data_valid;

    assign data_unknown = {$isunknown(s_axil_rresp), $isunknown(s_axil_rdata), $isunknown(s_axil_bresp),
                           $isunknown(m_axis_tdata)};
    assign data_valid = {s_axil_rvalid === 1'b1, s_axil_rvalid === 1'b1, s_axil_bvalid === 1'b1,
                         m_axis_tvalid === 1'b1};

    function automatic string data_name(input int i);
        case (i)
            0: return "m_axis_tdata";
            1: return "s_axil_bresp";
            2: return "s_axil_rdata";
            default: return "s_axil_rresp";
        endcase
    endfunction

    // which reset inputs this run pulses
    string case_name;
    logic  pulse_core;
    logic  pulse_control;

    initial begin
        if (!$value$plusargs("reset=%s", case_name)) begin
            case_name = "both";
        end
        pulse_core = case_name == "both" || case_name == "rst_n";
        pulse_control = case_name == "both" || case_name == "ctl_rst_n";
        if (!pulse_core && !pulse_control) begin
            $display("reset_x: unknown case %s", case_name);
            $finish;
        end
    end

    // sampling, opened per domain once its reset has been low for the minimum time
    logic                core_window = 1'b0;
    logic                control_window = 1'b0;
    realtime             asserted_at;
    int                  samples [OUTPUTS];
    int                  unknown [OUTPUTS];
    realtime             first_unknown [OUTPUTS];
    realtime             known_since [OUTPUTS];
    int                  data_samples [DATA_OUTPUTS];
    int                  data_bad [DATA_OUTPUTS];

    function automatic logic checked(input int i);
        return i < CORE_OUTPUTS ? pulse_core : pulse_control;
    endfunction

    // With rst_n alone the control registers stay unknown, and their BIST request gates
    // s_axis_tready after the release, so that output is checked while rst_n is low only.
    logic core_released = 1'b0;

    function automatic logic follows_control(input int i);
        return i == 0 && !pulse_control;
    endfunction

    function automatic logic window_open(input int i);
        if (follows_control(i) && core_released) begin
            return 1'b0;
        end
        return i < CORE_OUTPUTS ? core_window : control_window;
    endfunction

    task automatic sample();
        for (int i = 0; i < OUTPUTS; i++) begin
            if (checked(i) && window_open(i)) begin
                samples[i]++;
                if ($isunknown(control[i])) begin
                    if (unknown[i] == 0) begin
                        first_unknown[i] = $realtime;
                    end
                    unknown[i]++;
                end
            end
        end
        for (int i = 0; i < DATA_OUTPUTS; i++) begin
            if (data_valid[i] && (i == 0 ? core_window : control_window)) begin
                data_samples[i]++;
                if (data_unknown[i]) begin
                    data_bad[i]++;
                end
            end
        end
    endtask

    always @(posedge clk or negedge clk) begin
        sample();
    end

    // time from the assertion after which each output stays known
    initial begin
        for (int i = 0; i < OUTPUTS; i++) begin
            known_since[i] = -1.0;
        end
    end

    always @(control) begin
        for (int i = 0; i < OUTPUTS; i++) begin
            if ($isunknown(control[i])) begin
                known_since[i] = -1.0;
            end else if (known_since[i] < 0.0) begin
                known_since[i] = $realtime;
            end
        end
    end

    // The resets are asserted 1 ns after a core edge that is also a control edge, the latest
    // phase for an edge-triggered synchronizer, after four cycles with every register unknown.
    initial begin
        #1ps;
        @(posedge dut.ctl_clk);
        repeat (4) @(posedge dut.ctl_clk);
        #1ns;
        asserted_at = $realtime;
        if (pulse_core) begin
            rst_n = 1'b0;
        end
        if (pulse_control) begin
            ctl_rst_n = 1'b0;
        end

        #(CORE_LOW);
        if (pulse_core) begin
            core_window = 1'b1;
            sample();
            rst_n = 1'b1;
            core_released = 1'b1;
        end

        #(CONTROL_LOW - CORE_LOW);
        if (pulse_control) begin
            control_window = 1'b1;
            sample();
            ctl_rst_n = 1'b1;
        end

        #(AFTER_RELEASE);
        report();
        $finish;
    end

    // watchdog if the control clock never starts
    initial begin
        #5us;
        $display("reset_x %s: no control clock edge, stopped at %0t", case_name, $realtime);
        $finish;
    end

    task automatic report();
        int fails;
        fails = 0;
        for (int i = 0; i < OUTPUTS; i++) begin
            if (!checked(i)) begin
                $display("  %-15s  %-7s  value %b  not checked, its domain is not reset in this case",
                         output_name(i), i < CORE_OUTPUTS ? "core" : "control", control[i]);
            end else if (unknown[i] != 0 || samples[i] == 0) begin
                fails++;
                $display("  %-15s  %-7s  value %b  FAIL  %0d of %0d samples unknown, first at %0.1f ns",
                         output_name(i), i < CORE_OUTPUTS ? "core" : "control", control[i], unknown[i],
                         samples[i], first_unknown[i] / 1ns);
            end else if (follows_control(i)) begin
                $display("  %-15s  %-7s  value %b  pass  %0d samples known while rst_n low, not checked after release",
                         output_name(i), "core", control[i], samples[i]);
            end else if (known_since[i] < asserted_at) begin
                $display("  %-15s  %-7s  value %b  pass  %0d samples known, known before the assertion",
                         output_name(i), i < CORE_OUTPUTS ? "core" : "control", control[i], samples[i]);
            end else begin
                $display("  %-15s  %-7s  value %b  pass  %0d samples known, known %0.1f ns after assertion",
                         output_name(i), i < CORE_OUTPUTS ? "core" : "control", control[i], samples[i],
                         (known_since[i] - asserted_at) / 1ns);
            end
        end
        for (int i = 0; i < DATA_OUTPUTS; i++) begin
            if (data_bad[i] != 0) begin
                fails++;
                $display("  %-15s  data     FAIL  unknown in %0d of %0d samples with valid high", data_name(i),
                         data_bad[i], data_samples[i]);
            end else begin
                $display("  %-15s  data     pass  %0d samples with valid high", data_name(i), data_samples[i]);
            end
        end
        $display("reset_x %s: %0d failing, asserted at %0.1f ns, checked to %0.1f ns", case_name, fails,
                 asserted_at / 1ns, $realtime / 1ns);
    endtask

endmodule
