module flood_tb;

    parameter int LANES = 4;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    // tiles and THRESHOLD words from the checker
    localparam int MAX_TILES = 64;

    logic [7:0]  tiles [MAX_TILES * 4096];
    logic [15:0] thresholds [MAX_TILES];
    int          tile_count;
    string       tile_file;
    string       threshold_file;

    // phase selects
    logic init_active = 1'b0;
    logic flood_active = 1'b0;
    logic copy_active = 1'b0;

    // the flood clock runs only in the flood phase, as behind the unit clock gate
    logic flood_enable;
    logic clk_flood;

    always_latch begin
        if (!clk) begin
            flood_enable = flood_active;
        end
    end

    assign clk_flood = clk & flood_enable;

    logic            init_req = 1'b0;
    logic [9:0]      init_addr = '0;
    logic [3:0][7:0] init_gray = '0;
    logic            copy_req = 1'b0;
    logic [9:0]      copy_addr = '0;
    logic            copy_valid;
    logic [3:0][11:0] copy_label;

    logic        start = 1'b0;
    logic [11:0] seed_index = '0;
    logic [7:0]  seed_level = '0;
    logic [12:0] threshold = '0;
    logic [2:0]  box_code = '0;
    logic        busy;
    logic        done;
    logic [12:0] node_count;
    logic        node_wr;
    logic [11:0] node_addr;
    logic [28:0] node_rec;

    logic [LANES-1:0]       lane_req;
    logic [LANES-1:0][11:0] lane_index;
    logic [LANES-1:0][9:0]  lane_word;
    logic                   pop_req;
    logic [11:0]            pop_index;
    logic [11:0]            pop_link;
    logic [3:0]             wr_req;
    logic [3:0][9:0]        wr_addr;
    logic [3:0][1:0]        wr_state;
    logic [3:0][11:0]       wr_field;

    logic [3:0]       lb_req;
    logic [3:0]       lb_write;
    logic [3:0][9:0]  lb_addr;
    logic [3:0][31:0] lb_wdata;
    logic [3:0][31:0] lb_wmask;
    logic [3:0][31:0] lb_rdata;

    logic        hq_a_req;
    logic        hq_a_write;
    logic [7:0]  hq_a_addr;
    logic [31:0] hq_a_wdata;
    logic [31:0] hq_a_wmask;
    logic [31:0] hq_a_rdata;
    logic        hq_b_req;
    logic        hq_b_write;
    logic [7:0]  hq_b_addr;
    logic [31:0] hq_b_wdata;
    logic [31:0] hq_b_wmask;
    logic [31:0] hq_b_rdata;

    logic        pn_req;
    logic        pn_write;
    logic [7:0]  pn_addr;
    logic [63:0] pn_wdata;
    logic [63:0] pn_wmask;
    logic [63:0] pn_rdata;

    label_xbar #(.LANES(LANES)) u_xbar (
        .clk_root(clk),
        .clk_flood(clk_flood),
        .rst_n(rst_n),
        .init_active({4{init_active}}),
        .flood_active({4{flood_active}}),
        .copy_active({4{copy_active}}),
        .init_req(init_req),
        .init_addr(init_addr),
        .init_gray(init_gray),
        .copy_req(copy_req),
        .copy_addr(copy_addr),
        .copy_valid(copy_valid),
        .copy_label(copy_label),
        .lane_req(lane_req),
        .lane_index(lane_index),
        .lane_word(lane_word),
        .pop_req(pop_req),
        .pop_index(pop_index),
        .pop_link(pop_link),
        .wr_req(wr_req),
        .wr_addr(wr_addr),
        .wr_state(wr_state),
        .wr_field(wr_field),
        .lb_req(lb_req),
        .lb_write(lb_write),
        .lb_addr(lb_addr),
        .lb_wdata(lb_wdata),
        .lb_wmask(lb_wmask),
        .lb_rdata(lb_rdata)
    );

    flood_ctrl #(.LANES(LANES)) u_flood (
        .clk(clk_flood),
        .rst_n(rst_n),
        .start(start),
        .seed_index(seed_index),
        .seed_level(seed_level),
        .threshold(threshold),
        // release 1.1 only
`ifdef BOX_CODE
        .box_code(box_code),
`endif
        .busy(busy),
        .done(done),
        .node_count(node_count),
        .node_wr(node_wr),
        .node_addr(node_addr),
        .node_rec(node_rec),
        .lane_req(lane_req),
        .lane_index(lane_index),
        .lane_word(lane_word),
        .pop_req(pop_req),
        .pop_index(pop_index),
        .pop_link(pop_link),
        .wr_req(wr_req),
        .wr_addr(wr_addr),
        .wr_state(wr_state),
        .wr_field(wr_field),
        .hq_a_req(hq_a_req),
        .hq_a_write(hq_a_write),
        .hq_a_addr(hq_a_addr),
        .hq_a_wdata(hq_a_wdata),
        .hq_a_wmask(hq_a_wmask),
        .hq_a_rdata(hq_a_rdata),
        .hq_b_req(hq_b_req),
        .hq_b_write(hq_b_write),
        .hq_b_addr(hq_b_addr),
        .hq_b_wdata(hq_b_wdata),
        .hq_b_wmask(hq_b_wmask),
        .pn_req(pn_req),
        .pn_write(pn_write),
        .pn_addr(pn_addr),
        .pn_wdata(pn_wdata),
        .pn_wmask(pn_wmask),
        .pn_rdata(pn_rdata)
    );

    for (genvar b = 0; b < 4; b++) begin : g_lb
        sram_1p #(.WORDS(1024), .BITS(32)) u_lb (
            .clk(clk),
            .clock_enable(init_active | flood_active | copy_active),
            .test_enable(1'b0),
            .req(lb_req[b]),
            .write(lb_write[b]),
            .addr(lb_addr[b]),
            .wdata(lb_wdata[b]),
            .wmask(lb_wmask[b]),
            .rdata(lb_rdata[b]),
            .bist_clk(1'b0),
            .bist_en(1'b0),
            .bist_req(1'b0),
            .bist_write(1'b0),
            .bist_addr('0),
            .bist_wdata('0)
        );
    end

    sram_2p u_hq (
        .clk(clk),
        .clock_enable(flood_active),
        .test_enable(1'b0),
        .a_req(hq_a_req),
        .a_write(hq_a_write),
        .a_addr(hq_a_addr),
        .a_wdata(hq_a_wdata),
        .a_wmask(hq_a_wmask),
        .a_rdata(hq_a_rdata),
        .b_req(hq_b_req),
        .b_write(hq_b_write),
        .b_addr(hq_b_addr),
        .b_wdata(hq_b_wdata),
        .b_wmask(hq_b_wmask),
        .b_rdata(hq_b_rdata),
        .bist_clk(1'b0),
        .bist_en(1'b0),
        .bist_a_req(1'b0),
        .bist_a_write(1'b0),
        .bist_a_addr('0),
        .bist_a_wdata('0),
        .bist_b_req(1'b0),
        .bist_b_write(1'b0),
        .bist_b_addr('0),
        .bist_b_wdata('0)
    );

    sram_1p #(.WORDS(256), .BITS(64)) u_pn (
        .clk(clk),
        .clock_enable(flood_active),
        .test_enable(1'b0),
        .req(pn_req),
        .write(pn_write),
        .addr(pn_addr),
        .wdata(pn_wdata),
        .wmask(pn_wmask),
        .rdata(pn_rdata),
        .bist_clk(1'b0),
        .bist_en(1'b0),
        .bist_req(1'b0),
        .bist_write(1'b0),
        .bist_addr('0),
        .bist_wdata('0)
    );

    // bank access rules the controller must keep
    always @(posedge clk) begin
        if (rst_n && flood_active) begin
            for (int b = 0; b < 4; b++) begin
                int users;
                users = int'(wr_req[b]);
                for (int l = 0; l < LANES; l++) begin
                    if (lane_req[l] && (lane_index[l][1:0] ^ {lane_index[l][7], 1'b0}) == 2'(b)) begin
                        users++;
                    end
                end
                if (pop_req && (pop_index[1:0] ^ {pop_index[7], 1'b0}) == 2'(b)) begin
                    users++;
                end
                if (users > 1) begin
                    $display("BENCH FAIL bank %0d has %0d users at %0t", b, users, $time);
                    $finish;
                end
            end
        end
    end

    // hazard event counters
    int seen_hits;
    int holds;
    int returns;
    int climbs;
    int forwards;
    int restores;
    int fills;
    int fetches;
    int pops;
    int hold_top;
    int hold_room;
    int hold_track;
    int hold_queue;
    int idle;
    int replays;
    int clash_depth [4];

    always @(posedge clk) begin
        if (rst_n && flood_active) begin
            for (int d = 0; d < 4; d++) begin
                if (u_flood.c_fire && u_flood.seen[d] && u_flood.n_state[d] == 2'd0) begin
                    seen_hits++;
                end
            end
            if (u_flood.replay) begin
                replays++;
            end
            if (u_flood.c_hold) begin
                holds++;
                if (!u_flood.top_known) hold_top++;
                if (!u_flood.room) hold_room++;
                if (!u_flood.tracker_free) hold_track++;
                if (u_flood.fifo_space < 4) hold_queue++;
            end
            if (u_flood.state_q == 2 && !u_flood.r_valid_q && !u_flood.w_valid_q && !u_flood.c_valid_q && !u_flood.x_valid_q && !u_flood.pop) begin
                idle++;
            end
            if (u_flood.push_valid[0] || u_flood.hold_valid) begin
                returns++;
            end
            if (u_flood.climb) begin
                climbs++;
            end
            if (u_flood.u_level_queue.issue && u_flood.u_level_queue.fwd) begin
                forwards++;
            end
            if (u_flood.close && u_flood.close_restore) begin
                restores++;
            end
            if (u_flood.close && !u_flood.close_restore) begin
                fills++;
            end
            if (u_flood.fetch_grant) begin
                fetches++;
            end
            if (u_flood.pop) begin
                pops++;
            end
        end
    end

    // link fetches to a bank free of lane reads, by the only queue entry that holds their word
    always @(posedge clk) begin
        if (rst_n && flood_active && u_flood.state_q == 2 && u_flood.fetch_req
            && !u_flood.bank_busy[u_flood.fetch_bank]) begin
            int bank;
            int holders;
            int entry;
            bank = int'(u_flood.fetch_bank);
            holders = 0;
            entry = 0;
            for (int k = 0; k < 4; k++) begin
                if (k < int'(u_flood.wq_count_q[bank])
                    && u_flood.wq_q[bank][2'(u_flood.wq_rd_q[bank] + 2'(k))].addr == u_flood.fetch_index[11:2]) begin
                    holders++;
                    entry = k;
                end
            end
            if (holders == 1) begin
                clash_depth[entry]++;
            end
        end
    end

    logic [28:0] records [4096];
    int          record_count;

    always @(posedge clk) begin
        if (node_wr) begin
            records[node_addr] <= node_rec;
            record_count <= record_count + 1;
        end
    end

    logic [11:0] labels [4096];

    task automatic load_tile(input int t);
        init_active = 1'b1;
        for (int a = 0; a < 1024; a++) begin
            @(negedge clk);
            init_req = 1'b1;
            init_addr = 10'(a);
            for (int x = 0; x < 4; x++) begin
                init_gray[x] = tiles[t * 4096 + a * 4 + x];
            end
        end
        @(negedge clk);
        init_req = 1'b0;
        init_active = 1'b0;
    endtask

    task automatic copy_labels();
        copy_active = 1'b1;
        for (int a = 0; a < 1024 + 2; a++) begin
            @(negedge clk);
            copy_req = a < 1024;
            copy_addr = 10'(a);
            if (a >= 2) begin
                for (int x = 0; x < 4; x++) begin
                    labels[(a - 2) * 4 + x] = copy_label[x];
                end
            end
        end
        @(negedge clk);
        copy_req = 1'b0;
        copy_active = 1'b0;
    endtask

    initial begin
        int cycles;
        int total;
        int fd;
        if (!$value$plusargs("tiles=%s", tile_file)) begin
            $display("BENCH FAIL no +tiles");
            $finish;
        end
        if (!$value$plusargs("count=%d", tile_count)) begin
            tile_count = 1;
        end
        void'($value$plusargs("thresholds=%s", threshold_file));
        $readmemh(tile_file, tiles);
        $readmemh(threshold_file, thresholds);

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        for (int t = 0; t < tile_count; t++) begin
            int seed;
            load_tile(t);
            seed = 0;
            for (int i = 1; i < 4096; i++) begin
                if (tiles[t * 4096 + i] < tiles[t * 4096 + seed]) begin
                    seed = i;
                end
            end
            seen_hits = 0;
            holds = 0;
            returns = 0;
            climbs = 0;
            forwards = 0;
            restores = 0;
            fills = 0;
            fetches = 0;
            pops = 0;
            hold_top = 0;
            hold_room = 0;
            hold_track = 0;
            hold_queue = 0;
            idle = 0;
            replays = 0;
            clash_depth = '{default: 0};
            record_count = 0;
            flood_active = 1'b1;
            @(negedge clk);
            start = 1'b1;
            seed_index = 12'(seed);
            seed_level = tiles[t * 4096 + seed];
            {box_code, threshold} = thresholds[t];
            @(negedge clk);
            start = 1'b0;
            cycles = 1;
            while (!done) begin
                @(negedge clk);
                cycles++;
                if (cycles > 200000) begin
                    $display("BENCH FAIL tile %0d timeout state %0d r %0d w %0d c %0d x %0d kind %0d count %0d fifo %0d fill %0d wq %0d %0d %0d %0d resv %0d %0d %0d %0d merge %0d s1 %0d s2 %0d head %0d lvl %0d",
                             t, u_flood.state_q, u_flood.r_valid_q, u_flood.w_valid_q, u_flood.c_valid_q, u_flood.x_valid_q,
                             u_flood.u_level_queue.a_kind_q, u_flood.u_level_queue.a_count_q, u_flood.u_level_queue.count_q,
                             u_flood.u_level_queue.fill_q, u_flood.wq_count_q[0], u_flood.wq_count_q[1], u_flood.wq_count_q[2],
                             u_flood.wq_count_q[3], u_flood.wq_resv_q[0], u_flood.wq_resv_q[1], u_flood.wq_resv_q[2], u_flood.wq_resv_q[3],
                             u_flood.merge_wait, u_flood.u_level_queue.s1_valid_q, u_flood.u_level_queue.s2_valid_q,
                             u_flood.u_level_queue.head.kind, u_flood.u_level_queue.a_level_q);
                    $finish;
                end
            end
            @(negedge clk);
            flood_active = 1'b0;
            copy_labels();
            $display("TILE %0d cycles %0d nodes %0d records %0d pops %0d climbs %0d restores %0d fills %0d fetches %0d holds %0d returns %0d seen %0d forwards %0d hold_top %0d hold_room %0d hold_track %0d hold_queue %0d idle %0d replays %0d clash_0 %0d clash_1 %0d clash_2 %0d clash_3 %0d",
                     t, cycles, node_count, record_count, pops, climbs, restores, fills, fetches, holds, returns, seen_hits, forwards, hold_top, hold_room, hold_track, hold_queue, idle, replays,
                     clash_depth[0], clash_depth[1], clash_depth[2], clash_depth[3]);
            for (int a = 0; a < int'(node_count); a++) begin
                $display("REC %0d %0d %0d %0d %0d", a, records[a][11:0], records[a][19:12], records[a][27:20], records[a][28]);
            end
            for (int i = 0; i < 4096; i += 16) begin
                $write("LAB %0d", i);
                for (int k = 0; k < 16; k++) begin
                    $write(" %0d", labels[i + k]);
                end
                $write("\n");
            end
        end
        $display("END");
        $finish;
    end

endmodule
