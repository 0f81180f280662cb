// ============================================================================
// router_tb_env.sv : state, models and scoreboard of the router tile testbench
// ============================================================================
`timescale 1ns/1ps

package router_tb_env;

    localparam int NV           = 2;
    localparam int DEPTH        = 32;
    localparam int MAXP         = 32768;
    localparam int MESH_W       = 6;
    localparam int MESH_H       = 6;
    localparam int NODES        = MESH_W * MESH_H;
    localparam int DOWN         = 0;
    localparam int TRAIN        = 1;
    localparam int UP           = 2;
    localparam int ACKED        = 3;
    localparam int LOCAL        = 4;
    localparam logic [5:0] DROP = 6'b100000;
    localparam int QCAP         = 8192;
    localparam int TXQ          = 0;
    localparam int FLOWQ        = 10;
    localparam int SBQ          = 60;
    localparam int TAGQ         = 64;
    localparam int QUEUES       = 68;

    // States of a neighbour's engine
    localparam int ENGINE_IDLE   = 0;
    localparam int ENGINE_WAIT   = 1;
    localparam int ENGINE_RUN    = 2;
    localparam int ENGINE_CHANGE = 3;

    localparam logic [31:0] BASE = 32'h4001_0000;

    localparam logic [7:0] R_NODE_ID        = 8'h00;
    localparam logic [7:0] R_DEST_COUNT     = 8'h04;
    localparam logic [7:0] R_ROUNDS         = 8'h08;
    localparam logic [7:0] R_HB_PERIOD      = 8'h0C;
    localparam logic [7:0] R_HB_MISS_LIMIT  = 8'h10;
    localparam logic [7:0] R_RETRAIN_LIMIT  = 8'h14;
    localparam logic [7:0] R_RETRAIN_WINDOW = 8'h18;
    localparam logic [7:0] R_TRAIN_TIMEOUT  = 8'h1C;
    localparam logic [7:0] R_TURN0          = 8'h20;
    localparam logic [7:0] R_TURN1          = 8'h24;
    localparam logic [7:0] R_CMD            = 8'h28;
    localparam logic [7:0] R_STATUS         = 8'h2C;
    localparam logic [7:0] R_IRQ_STATUS     = 8'h30;
    localparam logic [7:0] R_IRQ_ENABLE     = 8'h34;
    localparam logic [7:0] R_CRC_ERRORS     = 8'h40;
    localparam logic [7:0] R_RETRAINS       = 8'h44;
    localparam logic [7:0] R_POISONED       = 8'h48;
    localparam logic [7:0] R_DISCARDS       = 8'h4C;
    localparam logic [7:0] R_PROTOCOL       = 8'h50;

    localparam logic [3:0] M_HEARTBEAT = 4'h1;
    localparam logic [3:0] M_TRAIN_REQ = 4'h2;
    localparam logic [3:0] M_TRAIN_ACK = 4'h3;
    localparam logic [3:0] M_FAULT     = 4'h4;
    localparam logic [3:0] M_READY     = 4'h5;
    localparam logic [3:0] M_DISTANCE  = 4'h6;
    localparam logic [3:0] M_TRAIN_DONE = 4'h7;

    // What the words of a tile output must carry
    localparam int WORD_BAD     = 0;
    localparam int WORD_GOOD    = 1;
    localparam int WORD_EITHER  = 2;

    // Turn matrices, bit 5i+o
    localparam logic [24:0] TURN_XY =
        (25'h1 << 2)  | (25'h1 << 4)  |
        (25'h1 << 8)  | (25'h1 << 5)  | (25'h1 << 7)  | (25'h1 << 9)  |
        (25'h1 << 10) | (25'h1 << 14) |
        (25'h1 << 16) | (25'h1 << 15) | (25'h1 << 17) | (25'h1 << 19) |
        (25'h1 << 20) | (25'h1 << 21) | (25'h1 << 22) | (25'h1 << 23);
    localparam logic [24:0] TURN_YX =
        (25'h1 << 2)  | (25'h1 << 1)  | (25'h1 << 3)  | (25'h1 << 4)  |
        (25'h1 << 8)  | (25'h1 << 9)  |
        (25'h1 << 10) | (25'h1 << 11) | (25'h1 << 13) | (25'h1 << 14) |
        (25'h1 << 16) | (25'h1 << 19) |
        (25'h1 << 20) | (25'h1 << 21) | (25'h1 << 22) | (25'h1 << 23);
    localparam logic [24:0] TURN_ADAPTIVE =
        (25'h1E << 0)  | (25'h1D << 5) | (25'h1B << 10) | (25'h17 << 15) | (25'h0F << 20);
    localparam logic [24:0] TURN_ALL = 25'h1FF_FFFF;

    // No input turns north, so the rows above the tile are unreachable, while destinations below
    // it have two allowed outputs from N
    localparam logic [24:0] TURN_NO_NORTH =
        (25'h1E << 0) | (25'h1C << 5) | (25'h10 << 10) | (25'h16 << 15) | (25'h0E << 20);

    class tile_env;

        // ------------------------------------------------------------------------
        // Configuration and state
        // ------------------------------------------------------------------------
        virtual router_tile_ctl vif;
        string  test_name;
        real    period_ns;
        int     errors;
        int     seed;
        longint cyc;
        longint sb_cyc;
        longint fab_rst_fall_cyc;
        longint fab_rst_rise_cyc;
        longint sb_rst_fall_sb;
        longint sb_rst_rise_sb;
        longint fab_rst_fall_sb;
        longint fab_rst_rise_sb;

        // Tile configuration as programmed
        int          node_id;
        int          dest_count;
        int          rounds;
        int          hb_period;
        int          hb_miss_limit;
        logic [24:0] turn_reg [2];
        logic [2:0]  irq_enable;
        int          node_id_cfg;
        int          dest_count_cfg;
        int          mesh_width;
        int          rounds_cfg;
        int          hb_period_cfg;
        int          hb_miss_cfg;
        logic [31:0] status;

        // Packets
        int          n_pkts;
        int          p_src       [MAXP];
        int          p_vc        [MAXP];
        int          p_len       [MAXP];
        int          p_dest      [MAXP];
        int          p_epoch     [MAXP];
        bit          p_upoison   [MAXP];
        int          p_sent      [MAXP];
        int          p_accept    [MAXP];
        bit          p_trunc_in  [MAXP];
        bit          p_lost_in   [MAXP];
        bit          p_lossy     [MAXP];
        bit          p_link_lost [MAXP];
        logic [5:0]  p_mask      [MAXP][2];
        int          p_out       [MAXP];
        int          p_dlv       [MAXP];
        bit          p_closed    [MAXP];
        bit          p_trunc_ok  [MAXP];
        bit          p_settled   [MAXP];
        int          p_blip      [MAXP];
        longint      p_t_head    [MAXP];
        longint      p_t_out     [MAXP];
        longint      p_t_tail    [MAXP];
        int          p_ep_out    [MAXP];
        bit          p_ignored   [MAXP];
        bit          p_either    [MAXP];
        bit          p_cut_count [MAXP];
        longint      p_t_last    [MAXP];
        int          settled_upto;

        // Ring buffers: sending queues per input VC, flows per input VC and output, sideband messages
        int q_data [QUEUES][QCAP];
        int q_head [QUEUES];
        int q_tail [QUEUES];

        // Link models, index 4 is the NI
        int          nb_state     [4];
        bit          nb_dead      [4];
        bit          nb_sent_req  [4];
        bit          nb_from_down [4];
        bit          nb_no_reply  [4];
        bit          nb_fresh_reply [4];
        int          ack_seen     [4];
        bit          tile_seen_up [4];
        bit          tile_acked   [4];
        bit          ack_moved    [4];
        bit          done_pend    [4];
        longint      done_due     [4];
        int          done_delay   [4];
        bit          nb_no_done   [4];
        bit          req_answered [4];
        bit          crossed      [4];
        bit          req_from_up  [4];
        bit          nb_quiet     [4];
        bit          nb_eager     [4];
        bit          nb_tr_early  [4];
        int          nb_slow      [4];
        longint      nb_hold_until [4];
        int          acked_flits  [4];
        int          acked_corrupt [4];
        int          word_mode    [4];
        int          word_target  [4];
        longint      word_until   [4];
        longint      words_free_until;
        bit          in_lost      [5];
        int          tx_cred      [5][2];
        int          tx_cur       [5][2];
        int          tx_last_vc   [5];
        int          tx_rate      [5];
        bit          tx_stop      [5];
        longint      tx_pause_until [5];
        logic [1:0]  nb_mark      [4];
        longint      mark_rx_cyc  [4][2];
        bit          mark_free    [4];
        bit          flip_req     [4];
        longint      flip_at      [4];
        int          corrupt_req  [4];
        int          corrupt_more [4];
        int          corrupt_left [4];
        bit          keep_sending [4];
        longint      lost_cyc     [4];
        int          credit_budget [4];
        bit          flip_hold    [4];
        int          flip_after   [4];
        bit          nb_ahead     [4];
        bit          nb_bulk      [4];
        int          done_seen    [4];
        longint      mark_cyc     [4][2];
        longint      new_mark_at  [4][2];
        bit          expect_req   [4];
        int          rx_occ       [5][2];
        int          rx_owed      [5][2];
        int          tile_cred    [5][2];
        int          rx_open      [5][2];
        bit          rx_hold      [5];
        bit          rx_hold_vc   [5][2];
        int          rx_rate      [5];
        logic [1:0]  credit_now   [5];
        bit          out_dying    [5];
        longint      blip_lo      [5];
        longint      blip_hi      [5];
        int          blip_group   [5];
        int          blip_count;
        int          blip_lost    [1024];
        logic [1:0]  out_mark     [4];
        bit          mark_known   [4];
        bit          ni_up;
        bit          ni_both_up;
        longint      ni_down_cyc;
        longint      ni_up_cyc;
        bit          ni_pin;

        // Routing state of the tile as the rules give it
        bit          tbl_valid   [2];
        logic [24:0] turn_built  [2];
        bit          turn_known  [2];
        logic [4:0]  tbl_allowed [2][5][256];
        int          tbl_dist    [2][5][256];
        int          ptr         [5];
        bit          ptr_known   [5];
        bit          live_sure   [5];
        bit          live_unsure [5];
        bit          live_target [5];
        longint      live_until  [5];

        // Epochs and recomputation
        int          epoch_num;
        int          cur_par;
        int          new_par;
        bit          chg_pending;
        int          inj_par;
        bit          inj_unsure;
        longint      inj_switch_at;
        bit          rec_active;
        int          rec_epoch;
        bit          rec_epoch_loose;
        int          rec_origin;
        bit          rec_live     [4];
        bit          fault_exp    [4];
        bit          fault_got    [4];
        int          dist_cnt     [4];
        int          dist_moved   [4];
        bit          rec_rounds_done;
        bit          tile_tr_seen [4];
        int          tile_tr_count;
        bit          nb_tr_sent   [4];
        bit          nb_tr_pend   [4];
        longint      nb_tr_due    [4];
        int          tr_delay     [4];
        bit          tile_had_table;
        bit          trace;
        longint      trace_words_until;
        int          vdist [NODES][5][NODES];
        int          reply [4][256];

        // Sideband models
        longint      nb_last_tx [4];
        int          hb_gap;
        int          tile_gap   [4];
        int          tile_since [4];
        longint      hb_check_from;
        bit          sb_ready_random;
        bit          sb_stall   [4];
        bit          retire_to_wait;

        // Expected counters since the last checkpoint
        int          exp_crc     [4];
        int          exp_retrain [4];
        int          exp_poisoned;
        int          exp_proto;
        bit          proto_loose;
        bit          counters_loose;

        // Figures
        longint      win_start;
        longint      win_end;
        longint      win_bits;
        int          lat_probe;
        longint      lat_sent;
        longint      lat_seen;
        longint      last_flit_out;
        int          fair_out;
        int          fair_count;
        int          fair_last [5];
        bit          fair_in   [5];

        logic [15:0] crc_nibble [16];

        // Directed faults
        longint      corrupt_at   [4];
        longint      ni_low_from;
        longint      ni_low_until;
        bit          dist_loose;
        int          ready_moved  [4];

        // Retrain ended by an early TRAIN_ACK
        bit          early_ack    [4];
        bit          early_watch  [4];
        int          early_offset [4];
        longint      early_down   [4];
        longint      early_up     [4];

        // Engine of a neighbour that builds its own epoch
        bit          peer_engine  [4];
        bit          peer_started [4];
        int          peer_epoch   [4];
        int          peer_sent    [4];
        int          peer_got     [4];
        bit          peer_done    [4];
        bit          peer_ready   [4];

        // Engine of a neighbour at another point of the epoch sequence
        bit          remote_on            [4];
        int          remote_epoch         [4];
        int          remote_state         [4];
        int          remote_target        [4];
        bit          remote_member        [4];
        bit          remote_outside       [4];
        bit          remote_quiet         [4];
        bit          remote_drop          [4];
        int          remote_held          [4];
        bit          remote_pending       [4];
        bit          remote_pending_quiet [4];
        int          remote_sent          [4];
        int          remote_got           [4];
        int          remote_ready_epoch   [4];
        bit          remote_ready_due     [4];
        bit          remote_write_hold    [4];
        int          remote_release_delay [4];
        longint      remote_release_at    [4];
        int          remote_others_time   [4];
        longint      remote_others_at     [4];
        bit          remote_was_up        [4];
        int          remote_vector        [4][2][256];
        int          remote_moved_epoch   [4];
        int          remote_moved_count   [4];
        int          remote_fault_epoch   [4];
        int          remote_tile_steps    [4];
        bit          remote_no_flood      [4];
        bit          remote_deaf          [4];
        longint      remote_listen_at     [4];

        // Marker of a neighbour: the parity it changes to, and whether it first waits for the tile's
        // marker on the same VC. That marker reaches the neighbour's own output to the tile through
        // its part of the mesh, which the model takes as 24 cycles.
        int          flip_value      [4];
        bit          flip_after_tile [4];

        // Inputs whose old table is not valid until the old epoch retires
        bit          old_void     [4];

        // Pins as sampled at the last edge, and values to drive
        logic         s_out_valid  [5];
        logic         s_out_vc     [5];
        logic [271:0] s_out_flit   [5];
        logic [1:0]   s_out_credit [5];
        logic [15:0]  s_out_crc    [4];
        logic         s_local_out_up;
        logic         s_fabric_rst_n;
        logic         s_sb_rst_n;
        logic         s_sbo_valid  [4];
        logic [15:0]  s_sbo_data   [4];
        logic         s_sbo_ready  [4];
        logic         s_sbi_ready  [4];
        logic         s_sbi_valid  [4];
        logic         d_in_valid   [5];
        logic         d_in_vc      [5];
        logic [271:0] d_in_flit    [5];
        logic [1:0]   d_in_credit  [5];
        logic [15:0]  d_in_crc     [4];
        logic         d_sbi_valid  [4];
        logic [15:0]  d_sbi_data   [4];
        logic         d_sbo_ready  [4];

        // ------------------------------------------------------------------------
        // Reporting
        // ------------------------------------------------------------------------
        function void fail(input string msg);
            errors++;
            $display("BENCH FAIL [%0s] %0t cycle %0d: %0s", test_name, $realtime, cyc, msg);
            if (errors >= 25) begin
                finish_run();
            end
        endfunction

        function void finish_run();
            if (errors == 0) begin
                $display("BENCH PASS");
            end else begin
                $display("BENCH FAIL %0d mismatches", errors);
                $error("%0d mismatches in test %0s", errors, test_name);
            end
            $finish;
        endfunction

        // ------------------------------------------------------------------------
        // CRC-16 and flit contents
        // ------------------------------------------------------------------------
        function logic [15:0] crc_serial(input logic [15:0] start, input logic [3:0] nibble);
            logic [15:0] c;
            c = start;
            for (int i = 3; i >= 0; i--) begin
                logic feedback;
                feedback = c[15] ^ nibble[i];
                c = {c[14:0], 1'b0};
                if (feedback) begin
                    c = c ^ 16'h1021;
                end
            end
            return c;
        endfunction

        function logic [15:0] link_crc(input logic valid, input logic vc,
                                                 input logic [1:0] credit, input logic [271:0] flit);
            logic [275:0] message;
            logic [15:0]  c;
            message = {valid, vc, credit, flit};
            c = 16'hFFFF;
            for (int k = 68; k >= 0; k--) begin
                c = {c[11:0], 4'b0} ^ crc_nibble[c[15:12] ^ message[4*k +: 4]];
            end
            return c;
        endfunction

        function logic [31:0] mix(input logic [31:0] a);
            logic [31:0] x;
            x = a;
            x = x ^ (x >> 16);
            x = x * 32'h7feb352d;
            x = x ^ (x >> 15);
            x = x * 32'h846ca68b;
            x = x ^ (x >> 16);
            return x;
        endfunction

        function logic [255:0] payload(input int id, input int idx);
            logic [255:0] p;
            p[31:0]  = id;
            p[47:32] = idx;
            p[63:48] = 16'hA5C3 ^ id[15:0];
            for (int k = 2; k < 8; k++) begin
                p[32*k +: 32] = mix(id * 131 + idx * 7 + k);
            end
            return p;
        endfunction

        // Flit as the sender builds it, mark bits 0
        function logic [271:0] make_flit(input int id, input int idx);
            logic [271:0] f;
            logic [31:0]  h;
            bit           head;
            bit           tail;
            h = mix(id * 977 + idx);
            head = (idx == 0);
            tail = (idx == p_len[id] - 1);
            f = '0;
            f[255:0] = payload(id, idx);
            f[256] = head;
            f[257] = tail;
            if (p_src[id] == LOCAL) begin
                f[258] = h[0];
            end else begin
                f[258] = p_epoch[id][0];
            end
            f[259] = tail && p_upoison[id];
            f[267:260] = head ? p_dest[id][7:0] : h[15:8];
            f[271] = h[16];
            return f;
        endfunction

        // ------------------------------------------------------------------------
        // Routing rules
        // ------------------------------------------------------------------------
        function int opposite(input int d);
            return (d + 2) % 4;
        endfunction

        function int mesh_next(input int n, input int d);
            int x;
            int y;
            x = n % mesh_width;
            y = n / mesh_width;
            case (d)
                0: y = y - 1;
                1: x = x + 1;
                2: y = y + 1;
                default: x = x - 1;
            endcase
            if (x < 0 || x >= mesh_width || y < 0 || y >= MESH_H) begin
                return -1;
            end
            return y * mesh_width + x;
        endfunction

        // Distances of the virtual mesh, every tile with the same turn matrix
        function void mesh_distances(input logic [24:0] turn, input bit dead0, input bit dead1,
                                               input bit dead2, input bit dead3);
            bit dead [4];
            bit changed;
            dead[0] = dead0;
            dead[1] = dead1;
            dead[2] = dead2;
            dead[3] = dead3;
            for (int n = 0; n < NODES; n++) begin
                for (int s = 0; s < 5; s++) begin
                    for (int d = 0; d < NODES; d++) begin
                        vdist[n][s][d] = (d == n) ? 0 : 255;
                    end
                end
            end
            changed = 1;
            while (changed) begin
                changed = 0;
                for (int n = 0; n < NODES; n++) begin
                    for (int s = 0; s < 5; s++) begin
                        for (int d = 0; d < dest_count; d++) begin
                            int best;
                            if (d == n) begin
                                continue;
                            end
                            best = vdist[n][s][d];
                            for (int o = 0; o < 4; o++) begin
                                int other;
                                int hop;
                                if (!turn[5*s+o] || o == s) begin
                                    continue;
                                end
                                other = mesh_next(n, o);
                                if (other < 0) begin
                                    continue;
                                end
                                if (n == node_id && dead[o]) begin
                                    continue;
                                end
                                if (other == node_id && dead[opposite(o)]) begin
                                    continue;
                                end
                                hop = vdist[other][opposite(o)][d] + 1;
                                if (hop < best) begin
                                    best = hop;
                                end
                            end
                            if (best < vdist[n][s][d]) begin
                                vdist[n][s][d] = best;
                                changed = 1;
                            end
                        end
                    end
                end
            end
        endfunction

        // Entry of input i for destination d from the received distances
        function int entry_dist(input int i, input int d, input logic [24:0] turn,
                                          output logic [4:0] allowed);
            int best;
            allowed = '0;
            if (d == node_id) begin
                allowed = 5'b10000;
                return 0;
            end
            best = 255;
            for (int o = 0; o < 4; o++) begin
                if (rec_live[o] && turn[5*i+o] && o != i) begin
                    int r;
                    r = reply[o][d] + 1;
                    if (r > 255) begin
                        r = 255;
                    end
                    if (r < best) begin
                        best = r;
                    end
                end
            end
            if (best < 255) begin
                for (int o = 0; o < 4; o++) begin
                    if (rec_live[o] && turn[5*i+o] && o != i && reply[o][d] + 1 == best) begin
                        allowed[o] = 1'b1;
                    end
                end
            end
            return best;
        endfunction

        function void build_table(input int par);
            turn_built[par] = turn_reg[par];
            turn_known[par] = 1;
            for (int i = 0; i < 5; i++) begin
                for (int d = 0; d < dest_count; d++) begin
                    logic [4:0] allowed;
                    tbl_dist[par][i][d] = entry_dist(i, d, turn_reg[par], allowed);
                    tbl_allowed[par][i][d] = allowed;
                end
            end
            tbl_valid[par] = 1;
        endfunction

        function logic [5:0] route_options(input int src, input int ep, input int dest);
            logic [4:0] allowed;
            logic [4:0] sure;
            logic [4:0] maybe;
            logic [5:0] r;
            if (!tbl_valid[ep] || dest >= dest_count) begin
                return DROP;
            end
            allowed = tbl_allowed[ep][src][dest];
            if (tbl_dist[ep][src][dest] >= 255 || allowed == 0) begin
                return DROP;
            end
            sure = '0;
            maybe = '0;
            for (int o = 0; o < 5; o++) begin
                if (allowed[o] && live_unsure[o]) begin
                    maybe[o] = 1'b1;
                end else if (allowed[o] && live_sure[o]) begin
                    sure[o] = 1'b1;
                end
            end
            if (ptr_known[src] && maybe == 0) begin
                if (sure == 0) begin
                    return DROP;
                end
                for (int k = 0; k < 5; k++) begin
                    int o;
                    o = (ptr[src] + k) % 5;
                    if (sure[o]) begin
                        return 6'(1 << o);
                    end
                end
            end
            r = {1'b0, sure | maybe};
            if (sure == 0) begin
                r = r | DROP;
            end
            return r;
        endfunction

        function void route_commit(input int src, input logic [5:0] r);
            if (r == DROP) begin
                return;
            end
            if ($countones(r) == 1) begin
                for (int o = 0; o < 5; o++) begin
                    if (r[o]) begin
                        ptr[src] = (o + 1) % 5;
                    end
                end
                ptr_known[src] = 1;
            end else begin
                ptr_known[src] = 0;
            end
        endfunction

        function void set_live(input int o, input bit value, input int settle);
            live_target[o] = value;
            if (settle < 0) begin
                live_unsure[o] = 1;
                live_until[o] = 64'h7fff_ffff_ffff;
            end else if (settle == 0) begin
                live_sure[o] = value;
                live_unsure[o] = 0;
            end else begin
                live_unsure[o] = 1;
                live_until[o] = cyc + settle;
            end
        endfunction

        // ------------------------------------------------------------------------
        // Scoreboard
        // ------------------------------------------------------------------------
        function int new_packet(input int src, input int vc, input int dest, input int len);
            int id;
            id = n_pkts;
            if (id >= MAXP) begin
                $display("BENCH FAIL packet store full");
                errors++;
                return -1;
            end
            n_pkts++;
            p_src[id] = src;
            p_vc[id] = vc;
            p_len[id] = len;
            p_dest[id] = dest;
            p_epoch[id] = -1;
            p_upoison[id] = 0;
            p_sent[id] = 0;
            p_accept[id] = 0;
            p_trunc_in[id] = 0;
            p_lost_in[id] = 0;
            p_lossy[id] = 0;
            p_link_lost[id] = 0;
            p_mask[id][0] = '0;
            p_mask[id][1] = '0;
            p_out[id] = -1;
            p_dlv[id] = 0;
            p_closed[id] = 0;
            p_trunc_ok[id] = 0;
            p_settled[id] = 0;
            p_blip[id] = 0;
            p_t_head[id] = 0;
            p_t_out[id] = 0;
            p_t_tail[id] = 0;
            p_ep_out[id] = -1;
            p_ignored[id] = 0;
            p_either[id] = 0;
            p_cut_count[id] = 0;
            p_t_last[id] = 0;
            q_push(TXQ + (src) * 2 + (vc), id);
            if (trace) begin
                $display("%0d new packet %0d from %0d VC %0d to %0d length %0d", cyc, id, src, vc, dest, len);
            end
            return id;
        endfunction

        function void q_push(input int q, input int value);
            if (q_tail[q] - q_head[q] >= QCAP) begin
                fail($sformatf("bench queue %0d full", q));
                return;
            end
            q_data[q][q_tail[q] % QCAP] = value;
            q_tail[q]++;
        endfunction

        function int q_pop(input int q);
            int value;
            if (q_tail[q] == q_head[q]) begin
                return 0;
            end
            value = q_data[q][q_head[q] % QCAP];
            q_head[q]++;
            return value;
        endfunction

        function int q_front(input int q);
            return q_data[q][q_head[q] % QCAP];
        endfunction

        function int q_size(input int q);
            return q_tail[q] - q_head[q];
        endfunction

        function void q_clear(input int q);
            q_head[q] = q_tail[q];
        endfunction

        // Head accepted at the input pins: route it as the tile will
        function void predict_head(input int id);
            int src;
            logic [5:0] m0;
            logic [5:0] m1;
            logic [5:0] all;
            src = p_src[id];
            if (trace) begin
                $display("%0d head %0d from %0d VC %0d to %0d epoch %0d: table valid %b%b entry %b/%0d live %b%b%b%b%b unsure %b%b%b%b%b ptr %0d/%0d",
                         cyc, id, src, p_vc[id], p_dest[id], p_epoch[id], tbl_valid[1], tbl_valid[0],
                         tbl_allowed[p_epoch[id] < 0 ? inj_par : p_epoch[id]][src][p_dest[id]],
                         tbl_dist[p_epoch[id] < 0 ? inj_par : p_epoch[id]][src][p_dest[id]],
                         live_sure[4], live_sure[3], live_sure[2], live_sure[1], live_sure[0],
                         live_unsure[4], live_unsure[3], live_unsure[2], live_unsure[1], live_unsure[0],
                         ptr[src], ptr_known[src]);
            end
            if (src == LOCAL) begin
                if (inj_unsure) begin
                    m0 = route_options(src, 0, p_dest[id]);
                    m1 = route_options(src, 1, p_dest[id]);
                    p_mask[id][0] = m0;
                    p_mask[id][1] = m1;
                    all = m0 | m1;
                    if (m0 == m1) begin
                        route_commit(src, m0);
                    end else begin
                        ptr_known[src] = 0;
                    end
                end else begin
                    p_epoch[id] = inj_par;
                    m0 = route_options(src, inj_par, p_dest[id]);
                    p_mask[id][0] = m0;
                    p_mask[id][1] = m0;
                    route_commit(src, m0);
                    all = m0;
                end
            end else if (chg_pending && old_void[src] && p_epoch[id] == cur_par) begin
                // Old head on an input that was not UP in the changeover
                p_mask[id][0] = DROP;
                p_mask[id][1] = DROP;
                all = DROP;
            end else begin
                m0 = route_options(src, p_epoch[id], p_dest[id]);
                p_mask[id][0] = m0;
                p_mask[id][1] = m0;
                route_commit(src, m0);
                all = m0;
            end
            for (int o = 0; o < 5; o++) begin
                if (all[o] && cyc >= blip_lo[o] && cyc <= blip_hi[o] && !p_mask[id][0][5] && !p_mask[id][1][5]) begin
                    p_mask[id][0] = p_mask[id][0] | DROP;
                    p_mask[id][1] = p_mask[id][1] | DROP;
                    p_blip[id] = blip_group[o];
                end
            end
            for (int o = 0; o < 5; o++) begin
                if (all[o]) begin
                    q_push(FLOWQ + (src * 2 + p_vc[id]) * 5 + o, id);
                end
            end
        endfunction

        // Open packets of an input that leaves UP get a poisoned tail
        function void input_left_up(input int d);
            for (int v = 0; v < NV; v++) begin
                int id;
                id = tx_cur[d][v];
                if (id >= 0 && !p_lost_in[id] && !p_trunc_in[id] && p_accept[id] > 0
                    && p_accept[id] < p_len[id]) begin
                    p_trunc_in[id] = 1;
                    exp_poisoned++;
                end
            end
            if (d < 4) begin
                lost_cyc[d] = cyc;
            end
            in_lost[d] = 1;
        endfunction

        function void abort_tx(input int d);
            for (int v = 0; v < NV; v++) begin
                tx_cur[d][v] = -1;
                tx_cred[d][v] = 0;
            end
        endfunction

        // Output side: the rest of open packets is dropped by the tile
        function void close_rx(input int d);
            for (int v = 0; v < NV; v++) begin
                if (rx_open[d][v] >= 0) begin
                    p_trunc_ok[rx_open[d][v]] = 1;
                    rx_open[d][v] = -1;
                end
            end
        endfunction

        // An output that is about to be declared DOWN
        function void output_dying(input int o);
            out_dying[o] = 1;
            set_live(o, 0, -1);
            for (int v = 0; v < NV; v++) begin
                if (rx_open[o][v] >= 0) begin
                    p_trunc_ok[rx_open[o][v]] = 1;
                end
            end
            for (int id = settled_upto; id < n_pkts; id++) begin
                if (p_out[id] < 0 && (p_mask[id][0][o] || p_mask[id][1][o])) begin
                    p_mask[id][0] = p_mask[id][0] | DROP;
                    p_mask[id][1] = p_mask[id][1] | DROP;
                    p_blip[id] = 0;
                end
            end
        endfunction

        // An output that leaves UP for a retrain may drop the packet that it granted just before, one per VC
        function void output_blip(input int o, input longint lo, input longint hi);
            blip_lo[o] = lo;
            blip_hi[o] = hi;
            blip_count++;
            blip_group[o] = blip_count;
            for (int id = settled_upto; id < n_pkts; id++) begin
                if (p_out[id] < 0 && p_sent[id] > 0 && (p_mask[id][0][o] || p_mask[id][1][o])
                    && !p_mask[id][0][5] && !p_mask[id][1][5]) begin
                    p_mask[id][0] = p_mask[id][0] | DROP;
                    p_mask[id][1] = p_mask[id][1] | DROP;
                    p_blip[id] = blip_count;
                end
            end
        endfunction

        // Everything in flight may be lost
        function void flush_all();
            for (int id = settled_upto; id < n_pkts; id++) begin
                if (!p_closed[id] && (p_sent[id] > 0 || p_out[id] >= 0)) begin
                    p_lossy[id] = 1;
                end
            end
            for (int d = 0; d < 5; d++) begin
                for (int v = 0; v < NV; v++) begin
                    rx_open[d][v] = -1;
                    tx_cur[d][v] = -1;
                    tx_cred[d][v] = 0;
                end
            end
        endfunction

        function bit order_skip_ok(input int x, input int o);
            logic [5:0] m;
            m = p_mask[x][0] | p_mask[x][1];
            if (p_lossy[x] || p_either[x]) begin
                return 1;
            end
            return (m & ~(6'(1 << o))) != 0;
        endfunction

        // Grants to others since the last head of each input on the output under test, while every
        // input still has packets queued. Round robin among k saturating inputs grants each of them
        // once in every k grants.
        function void fair_step(input int o, input int src);
            int k;
            k = 0;
            for (int i = 0; i < 5; i++) begin
                if (fair_in[i] && queued(i) < 16) begin
                    fair_out = -1;
                    return;
                end
                if (fair_in[i]) begin
                    k++;
                end
            end
            for (int i = 0; i < 5; i++) begin
                if (fair_in[i] && i != src && fair_count - fair_last[i] - 1 >= k) begin
                    fail($sformatf("input %0d waited for %0d grants to others on output %0d among %0d saturating inputs",
                                   i, fair_count - fair_last[i] - 1, o, k));
                    fair_last[i] = fair_count;
                end
            end
            fair_last[src] = fair_count;
            fair_count++;
        endfunction

        function void deliver(input int o, input int v, input logic [271:0] f);
            logic [255:0] pl;
            logic [271:0] want;
            logic [271:0] care;
            bit           tile_poison;
            int           id;
            int           idx;
            int           ep;
            pl = f[255:0];
            tile_poison = f[257] && f[259] && !f[256] && (pl == '0);
            if (tile_poison) begin
                id = rx_open[o][v];
                if (id < 0) begin
                    fail($sformatf("poisoned tail on output %0d VC %0d with no open packet", o, v));
                    return;
                end
                // Tail and poison alone, mark aside
                if ((f[271:256] & ~16'h7000) != 16'h000A) begin
                    fail($sformatf("poisoned tail on output %0d VC %0d has control bits %h", o, v, f[271:256]));
                end
                if (!p_trunc_in[id] && !p_lossy[id]) begin
                    fail($sformatf("poisoned tail closes packet %0d that was not cut at its input", id));
                end else if (!p_lossy[id] && p_dlv[id] != p_accept[id]) begin
                    fail($sformatf("poisoned tail of packet %0d after %0d flits, %0d were accepted",
                                   id, p_dlv[id], p_accept[id]));
                end
                p_closed[id] = 1;
                rx_open[o][v] = -1;
                return;
            end
            id = pl[31:0];
            idx = pl[47:32];
            if (id < 0 || id >= n_pkts || idx >= p_len[id] || pl != payload(id, idx)) begin
                fail($sformatf("corrupted or unknown flit on output %0d VC %0d: %h", o, v, f));
                return;
            end
            want = make_flit(id, idx);
            care = '1;
            care[270:268] = 3'b000;
            if (p_src[id] == LOCAL && idx == 0) begin
                care[258] = 1'b0;
            end
            if (((f ^ want) & care) != '0) begin
                fail($sformatf("flit %0d of packet %0d differs on output %0d: got %h want %h",
                               idx, id, o, f[271:256], want[271:256]));
            end
            if (v != p_vc[id]) begin
                fail($sformatf("packet %0d on VC %0d, sent on VC %0d", id, v, p_vc[id]));
            end
            if (idx == 0) begin
                if (rx_open[o][v] >= 0) begin
                    fail($sformatf("head of packet %0d while packet %0d is open on output %0d VC %0d",
                                   id, rx_open[o][v], o, v));
                end
                if (p_out[id] >= 0) begin
                    fail($sformatf("packet %0d delivered twice", id));
                end
                if (p_src[id] == o) begin
                    fail($sformatf("packet %0d left on output %0d, the input it came from", id, o));
                end
                if (p_lost_in[id] && !p_lossy[id]) begin
                    fail($sformatf("packet %0d delivered although its head was never accepted", id));
                end
                if (p_src[id] == LOCAL) begin
                    ep = f[258];
                    if (p_epoch[id] >= 0 && ep != p_epoch[id] && !p_lossy[id]) begin
                        fail($sformatf("local packet %0d stamped with epoch parity %0d, expected %0d",
                                       id, ep, p_epoch[id]));
                    end
                end else begin
                    ep = p_epoch[id];
                end
                if (!p_mask[id][ep][o] && !p_lossy[id]) begin
                    fail($sformatf("packet %0d from %0d to %0d (epoch parity %0d) left on %0d, expected mask %b",
                                   id, p_src[id], p_dest[id], ep, o, p_mask[id][ep]));
                end
                begin
                    bit found;
                    found = 0;
                    while (q_size(FLOWQ + ((p_src[id]) * 2 + (v)) * 5 + (o)) > 0) begin
                        int x;
                        x = q_pop(FLOWQ + ((p_src[id]) * 2 + (v)) * 5 + (o));
                        if (x == id) begin
                            found = 1;
                            break;
                        end
                        if (!order_skip_ok(x, o)) begin
                            fail($sformatf("packet %0d overtook packet %0d on flow %0d/%0d/%0d",
                                           id, x, p_src[id], v, o));
                        end
                    end
                    if (!found && !p_lossy[id] && p_mask[id][ep][o]) begin
                        fail($sformatf("packet %0d left out of order on flow %0d/%0d/%0d", id, p_src[id], v, o));
                    end
                end
                if (o == fair_out) begin
                    fair_step(o, p_src[id]);
                end
                p_out[id] = o;
                p_t_out[id] = cyc;
                p_ep_out[id] = ep;
                if (out_dying[o]) begin
                    p_trunc_ok[id] = 1;
                end
                if (id == lat_probe) begin
                    lat_seen = cyc;
                end
                rx_open[o][v] = id;
            end else begin
                if (rx_open[o][v] != id) begin
                    fail($sformatf("flit %0d of packet %0d on output %0d VC %0d, open packet is %0d",
                                   idx, id, o, v, rx_open[o][v]));
                end
                if (p_out[id] != o && p_out[id] >= 0) begin
                    fail($sformatf("packet %0d split over outputs %0d and %0d", id, p_out[id], o));
                end
                if (idx != p_dlv[id]) begin
                    fail($sformatf("packet %0d flit %0d arrived after %0d flits", id, idx, p_dlv[id]));
                end
            end
            if (p_trunc_in[id] && idx >= p_accept[id] && !p_lossy[id]) begin
                fail($sformatf("packet %0d flit %0d delivered beyond the cut at %0d", id, idx, p_accept[id]));
            end
            p_dlv[id]++;
            p_t_last[id] = cyc;
            if (idx == p_len[id] - 1) begin
                p_t_tail[id] = cyc;
                p_closed[id] = 1;
                rx_open[o][v] = -1;
            end
        endfunction

        // ------------------------------------------------------------------------
        // Link models and the NI
        // ------------------------------------------------------------------------
        function bit rx_ignore();
            return !s_fabric_rst_n || cyc < fab_rst_rise_cyc + 4;
        endfunction

        // The words of output d settle to target after window cycles, or when target is first seen if
        // window is negative. A window of 0 sets target at once.
        function void tile_words(input int d, input int target, input int window);
            if (window == 0 || word_mode[d] == target) begin
                word_mode[d] = target;
                return;
            end
            word_mode[d] = WORD_EITHER;
            word_target[d] = target;
            word_until[d] = window > 0 ? cyc + window : 0;
        endfunction

        // Either kind of word until a later call, for a link that may pass through both
        function void tile_words_open(input int d);
            word_mode[d] = WORD_EITHER;
            word_target[d] = -1;
            word_until[d] = 0;
        endfunction

        // The CRC of every word is valid while the link is UP or ACKED and inverted otherwise, and a
        // word with an inverted CRC is idle
        function bit check_word(input int d);
            logic [15:0]  good_crc;
            logic [271:0] f;
            bit           good;
            bit           inverted;
            f = s_out_flit[d];
            good_crc = link_crc(s_out_valid[d], s_out_vc[d], s_out_credit[d], f);
            good = s_out_crc[d] == good_crc;
            inverted = s_out_crc[d] == ~good_crc;
            if (word_mode[d] == WORD_EITHER) begin
                if ((word_target[d] == WORD_GOOD && good) || (word_target[d] == WORD_BAD && inverted)) begin
                    word_mode[d] = word_target[d];
                end else if (word_until[d] > 0 && cyc >= word_until[d]) begin
                    word_mode[d] = word_target[d];
                end
            end
            if (cyc < words_free_until) begin
                return good;
            end
            if (!good && !inverted) begin
                fail($sformatf("CRC %h on output %0d is neither valid nor inverted (valid %b vc %b credit %b flit %h)",
                               s_out_crc[d], d, s_out_valid[d], s_out_vc[d], s_out_credit[d], f));
            end else if (word_mode[d] == WORD_GOOD && !good) begin
                fail($sformatf("inverted CRC on output %0d while its link is UP or ACKED", d));
            end else if (word_mode[d] == WORD_BAD && good) begin
                fail($sformatf("valid CRC on output %0d while its link is neither UP nor ACKED", d));
            end
            if (inverted) begin
                if (s_out_valid[d] || s_out_vc[d] || s_out_credit[d] != 0 || f[267:0] != '0 || f[271:270] != 2'b00) begin
                    fail($sformatf("word with an inverted CRC on output %0d is not idle: valid %b vc %b credit %b flit %h",
                                   d, s_out_valid[d], s_out_vc[d], s_out_credit[d], f));
                end
            end
            return good;
        endfunction

        // A flit that a receiver outside UP and ACKED ignores is lost on the link
        function void lose_flit(input logic [271:0] f);
            int id;
            id = f[31:0];
            if (id >= 0 && id < n_pkts && f[255:0] == payload(id, f[47:32])) begin
                p_lossy[id] = 1;
                p_link_lost[id] = 1;
            end
        endfunction

        // Output d leaves UP at its first inverted word. The tile then drops what it held of the open
        // packets and reloads its credit counts, so both ends start again from empty counts.
        function void early_ack_word(input int d, input bit good);
            if (!good) begin
                if (early_down[d] < 0) begin
                    early_down[d] = cyc;
                    close_rx(d);
                    for (int v = 0; v < NV; v++) begin
                        tx_cred[d][v] = 0;
                    end
                end
            end else if (early_down[d] >= 0 && early_up[d] < 0) begin
                early_up[d] = cyc;
            end
        endfunction

        function void rx_step(input int d, input bit good);
            bit         counting;
            bit         returning;
            bit         taking;
            logic [1:0] cr;
            logic [271:0] f;

            f = s_out_flit[d];

            // Markers of every word from the tile
            if (d < 4) begin
                taking = good && (nb_state[d] == UP || nb_state[d] == ACKED);
                if (f[270] !== 1'b0) begin
                    fail($sformatf("mark bit 2 set on output %0d", d));
                end
                if (taking && nb_state[d] == UP) begin
                    for (int v = 0; v < NV; v++) begin
                        if (!mark_known[d]) begin
                            if (f[268+v] != cur_par[0] && !(chg_pending && f[268+v] == new_par[0])) begin
                                fail($sformatf("output %0d VC %0d marker %0d at link up", d, v, f[268+v]));
                            end
                        end else if (f[268+v] != out_mark[d][v]) begin
                            if (!(chg_pending && f[268+v] == new_par[0] && (nb_tr_sent[d] || peer_engine[d] || !rec_live[d]))) begin
                                fail($sformatf("output %0d VC %0d marker changed to %0d (changeover %0d, TABLES_READY sent %0d)",
                                               d, v, f[268+v], chg_pending, nb_tr_sent[d]));
                            end
                        end
                        if (mark_known[d] && f[268+v] != out_mark[d][v]) begin
                            mark_cyc[d][v] = cyc;
                        end
                        if (chg_pending && f[268+v] == new_par[0] && new_mark_at[d][v] < 0) begin
                            new_mark_at[d][v] = cyc;
                        end

                        // The new parity needs the marker of every UP input that the old turn matrix
                        // lets feed this output, received at least three cycles before
                        if (mark_known[d] && f[268+v] != out_mark[d][v] && chg_pending && f[268+v] == new_par[0]
                            && turn_known[cur_par]) begin
                            for (int i = 0; i < 4; i++) begin
                                if (i != d && turn_built[cur_par][5*i+d] && !mark_free[i] && nb_state[i] == UP
                                    && !nb_dead[i] && (mark_rx_cyc[i][v] < 0 || cyc < mark_rx_cyc[i][v] + 3)) begin
                                    fail($sformatf("output %0d VC %0d marker changed before input %0d delivered its marker",
                                                   d, v, i));
                                end
                            end
                        end
                        out_mark[d][v] = f[268+v];
                    end
                    mark_known[d] = 1;

                    // Body flits and tails carry the marker of their packet's epoch too
                    if (s_out_valid[d] && !f[256] && chg_pending) begin
                        int id;
                        id = (f[257] && f[259] && f[255:0] == '0) ? rx_open[d][s_out_vc[d]] : int'(f[31:0]);
                        if (id >= 0 && id < n_pkts && p_ep_out[id] >= 0 && out_mark[d][s_out_vc[d]] != p_ep_out[id][0]) begin
                            fail($sformatf("flit %0d of packet %0d (epoch parity %0d) on output %0d VC %0d under marker %0d",
                                           p_dlv[id], id, p_ep_out[id], d, s_out_vc[d], out_mark[d][s_out_vc[d]]));
                        end
                    end
                    if (s_out_valid[d] && f[256]) begin
                        int ep;
                        ep = f[258];
                        if (chg_pending) begin
                            if (ep == new_par && out_mark[d][s_out_vc[d]] != new_par[0]) begin
                                fail($sformatf("new-epoch head on output %0d VC %0d before its marker", d, s_out_vc[d]));
                            end
                            if (ep != new_par && out_mark[d][s_out_vc[d]] == new_par[0]) begin
                                fail($sformatf("old-epoch head on output %0d VC %0d after its marker", d, s_out_vc[d]));
                            end
                        end else if (ep != cur_par) begin
                            fail($sformatf("head of epoch parity %0d on output %0d outside a changeover", ep, d));
                        end
                    end
                end
            end else begin
                taking = 1;
                if (f[270:268] != 3'b000) begin
                    fail("mark field not 0 on the local output");
                end
            end

            // Credits from the tile, taken in ACKED and UP from words with a valid CRC
            if (d < 4) begin
                counting = taking;
            end else begin
                counting = ni_both_up;
            end
            for (int v = 0; v < NV; v++) begin
                if (s_out_credit[d][v]) begin
                    if (d < 4 && good && tile_acked[d]) begin
                        fail($sformatf("credit on output %0d VC %0d before TRAIN_DONE reached the tile", d, v));
                    end
                    if (counting) begin
                        if (d < 4 && nb_state[d] == UP) begin
                            tile_seen_up[d] = 1;
                        end
                        tx_cred[d][v]++;
                        if (tx_cred[d][v] > DEPTH) begin
                            fail($sformatf("input %0d VC %0d returned more than %0d credits", d, v, DEPTH));
                            tx_cred[d][v] = DEPTH;
                        end
                    end else if (d == LOCAL && s_local_out_up && !ni_up && cyc > ni_down_cyc + 3) begin
                        fail("credit returned on the local port while local_in_up is low");
                    end
                end
            end

            // Flits from the tile
            if (s_out_valid[d] && !taking) begin
                if (good) begin
                    lose_flit(f);
                end
            end else if (s_out_valid[d]) begin
                int v;
                v = s_out_vc[d];
                if (d == LOCAL && !ni_up && cyc > ni_down_cyc + 3) begin
                    fail("flit delivered while local_in_up is low");
                end
                if (d < 4 && tile_acked[d]) begin
                    acked_flits[d]++;
                end
                last_flit_out = cyc;
                if (tile_cred[d][v] <= 0) begin
                    fail($sformatf("flit on output %0d VC %0d without a credit", d, v));
                end else begin
                    tile_cred[d][v]--;
                end
                rx_occ[d][v]++;
                if (rx_occ[d][v] > DEPTH) begin
                    fail($sformatf("output %0d VC %0d overran the receiver", d, v));
                end
                if (cyc >= win_start && cyc < win_end) begin
                    win_bits += 256;
                end
                deliver(d, v, f);
            end

            // Free slots, and return credits only while UP
            if (d < 4) begin
                returning = nb_state[d] == UP;
            end else begin
                returning = ni_both_up;
            end
            cr = 2'b00;
            for (int v = 0; v < NV; v++) begin
                if (!rx_hold[d] && !rx_hold_vc[d][v] && rx_occ[d][v] > 0 && $urandom_range(99) < rx_rate[d]) begin
                    rx_occ[d][v]--;
                    if (returning) begin
                        rx_owed[d][v]++;
                    end
                end
                if (returning && rx_owed[d][v] > 0 && (d == LOCAL || credit_budget[d] != 0)) begin
                    cr[v] = 1'b1;
                    rx_owed[d][v]--;
                    tile_cred[d][v]++;
                    if (d < LOCAL && credit_budget[d] > 0) begin
                        credit_budget[d]--;
                    end
                end
            end
            credit_now[d] = cr;
        endfunction

        function void tx_step(input int d);
            bit           enable;
            bit           corrupt;
            bit           bad_word;
            int           pick;
            int           lost_head;
            logic [271:0] f;
            logic         valid;
            logic         vc;
            logic [15:0]  crc;

            if (d < 4) begin
                enable = (nb_state[d] == UP || nb_state[d] == ACKED) && !nb_dead[d] && !tx_stop[d]
                         && cyc > tx_pause_until[d];
            end else begin
                enable = ni_both_up && !tx_stop[d];
            end

            // Marker flips at packet boundaries, or after one chosen packet
            if (d < 4 && flip_after[d] >= 0 && p_sent[flip_after[d]] == p_len[flip_after[d]]) begin
                flip_after[d] = -1;
                flip_at[d] = cyc;
            end
            if (d < 4 && flip_req[d] && cyc >= flip_at[d] && !flip_hold[d] && flip_after[d] < 0) begin
                bit   all;
                logic target;
                all = 1;
                target = flip_value[d] >= 0 ? flip_value[d][0] : new_par[0];
                for (int v = 0; v < NV; v++) begin
                    bit ready;
                    ready = tx_cur[d][v] < 0;
                    if (flip_after_tile[d]) begin
                        ready = ready && mark_known[d] && out_mark[d][v] == target && cyc >= mark_cyc[d][v] + 24;
                    end
                    if (ready) begin
                        nb_mark[d][v] = target;
                    end
                    if (nb_mark[d][v] != target) begin
                        all = 0;
                    end
                end
                if (all) begin
                    flip_req[d] = 0;
                end
            end

            pick = -1;
            if (enable && $urandom_range(99) < tx_rate[d]) begin
                for (int k = 1; k <= NV; k++) begin
                    int v;
                    v = (tx_last_vc[d] + k) % NV;
                    if (tx_cred[d][v] > 0 && (tx_cur[d][v] >= 0 || q_size(TXQ + (d) * 2 + (v)) > 0)) begin
                        pick = v;
                        break;
                    end
                end
            end

            // Bad word at a set cycle
            if (d < 4 && corrupt_at[d] >= 0 && cyc >= corrupt_at[d]) begin
                corrupt_req[d] = 5;
                corrupt_at[d] = -1;
            end

            // A corrupted word is dropped and the tile retrains. The model then sends idle words for 16
            // cycles, because the interface gives no latency from a CRC error to the end of UP.
            corrupt = 0;
            if (d < 4 && corrupt_req[d] > 0 && nb_state[d] == UP && !nb_dead[d] && !in_lost[d]
                && tile_seen_up[d] && !tile_acked[d]
                && (corrupt_req[d] == 5
                    || (corrupt_req[d] == 1 && pick < 0)
                    || (corrupt_req[d] != 1 && pick >= 0 && tx_cur[d][pick] >= 0))) begin
                corrupt = 1;
                if (trace) begin
                    $display("%0d corrupt field %0d of link %0d, VC pick %0d packet %0d", cyc, corrupt_req[d], d, pick,
                             pick >= 0 ? tx_cur[d][pick] : -1);
                end
                exp_crc[d]++;
                exp_retrain[d]++;
                expect_req[d] = 1;
                input_left_up(d);
                tile_words(d, WORD_BAD, 16);
            end

            // A word with a bad CRC that carries nothing, sent while the tile is ACKED, is ignored
            if (d < 4 && acked_corrupt[d] > 0 && nb_state[d] == UP && tile_acked[d] && pick < 0 && credit_now[d] == 0) begin
                acked_corrupt[d]--;
                corrupt = 1;
                corrupt_req[d] = 1;
            end

            lost_head = -1;
            valid = 1'b0;
            vc = 1'b0;
            f = '0;
            if (d < 4) begin
                f[269:268] = nb_mark[d];
            end else begin
                f[270:268] = 3'($urandom_range(7));
            end
            if (pick >= 0) begin
                int id;
                int idx;
                if (tx_cur[d][pick] < 0) begin
                    id = q_pop(TXQ + (d) * 2 + (pick));
                    tx_cur[d][pick] = id;
                    if (d < 4) begin
                        p_epoch[id] = nb_mark[d][pick];
                    end
                    p_t_head[id] = cyc;
                    if (in_lost[d]) begin
                        p_lost_in[id] = 1;
                        lost_head = id;
                    end else begin
                        predict_head(id);
                    end
                end
                id = tx_cur[d][pick];
                idx = p_sent[id];
                f = make_flit(id, idx);
                if (d < 4) begin
                    f[269:268] = nb_mark[d];
                end else begin
                    f[270:268] = 3'($urandom_range(7));
                    if (idx == 0) begin
                        f[258] = 1'($urandom_range(1));
                    end
                end
                valid = 1'b1;
                vc = pick[0];
                tx_cred[d][pick]--;
                p_sent[id]++;
                if (!in_lost[d]) begin
                    p_accept[id]++;
                end
                if (id == lat_probe && idx == 0) begin
                    lat_sent = cyc;
                end
                if (p_sent[id] == p_len[id]) begin
                    tx_cur[d][pick] = -1;
                end
                tx_last_vc[d] = pick;
            end

            if (d < 4) begin
                crc = link_crc(valid, vc, credit_now[d], f);
                bad_word = corrupt || corrupt_left[d] > 0
                           || ((nb_state[d] == DOWN || nb_state[d] == TRAIN) && !nb_dead[d] && !nb_quiet[d]);
                if (corrupt) begin
                    case (corrupt_req[d])
                        1: valid = ~valid;
                        2: vc = ~vc;
                        3: f[256] = ~f[256];
                        4: f[257] = ~f[257];
                        default: credit_now[d][0] = ~credit_now[d][0];
                    endcase
                    corrupt_req[d] = 0;
                    if (!tile_acked[d]) begin
                        tx_pause_until[d] = keep_sending[d] ? 0 : cyc + 16;
                        output_blip(d, cyc - 16, cyc + 16);
                        corrupt_left[d] = corrupt_more[d];
                    end
                    trace_words_until = cyc + 3;
                end else if (corrupt_left[d] > 0) begin
                    crc = ~crc;
                    corrupt_left[d]--;
                end
                if ((nb_state[d] == DOWN || nb_state[d] == TRAIN) && !nb_dead[d] && !nb_quiet[d]) begin
                    crc = ~crc;
                end
                d_in_crc[d] = crc;

                // First new marker in a word that the tile takes. The tile may still be in TRAIN
                // when the neighbour is ACKED, so this is the earliest the marker can count.
                for (int v = 0; v < NV; v++) begin
                    if (chg_pending && !bad_word && !in_lost[d] && !nb_dead[d]
                        && (nb_state[d] == UP || nb_state[d] == ACKED) && f[268+v] == new_par[0] && mark_rx_cyc[d][v] < 0) begin
                        mark_rx_cyc[d][v] = cyc;
                    end
                end

                // A head in a good word that the tile ignores is counted as a discard. Within 16
                // cycles of the error the tile may still be UP and take it.
                if (lost_head >= 0 && !bad_word) begin
                    if (cyc <= lost_cyc[d] + 16) begin
                        p_lost_in[lost_head] = 0;
                        p_either[lost_head] = 1;
                        predict_head(lost_head);
                        ptr_known[d] = 0;
                    end else begin
                        p_ignored[lost_head] = 1;
                    end
                end
                if (trace && cyc <= trace_words_until) begin
                    $display("%0d link %0d word valid %b vc %b credit %b crc %h head %b tail %b id %0d idx %0d", cyc, d,
                             valid, vc, credit_now[d], crc, f[256], f[257], f[31:0], f[47:32]);
                end
            end
            d_in_valid[d] = valid;
            d_in_vc[d] = vc;
            d_in_flit[d] = f;
            d_in_credit[d] = credit_now[d];
        endfunction

        function void fabric_edge();
            bit both;
            bit word_good [4];
            cyc++;
            for (int o = 0; o < 5; o++) begin
                if (live_unsure[o] && cyc >= live_until[o]) begin
                    live_unsure[o] = 0;
                    live_sure[o] = live_target[o];
                end
            end
            if (inj_unsure && inj_switch_at > 0 && cyc >= inj_switch_at) begin
                inj_unsure = 0;
                inj_par = new_par;
            end

            // NI link-up low for a set window
            if (cyc == ni_low_from) begin
                ni_up = 0;
                output_dying(LOCAL);
            end
            if (cyc == ni_low_until) begin
                ni_up = 1;
                set_live(LOCAL, 1, 6);
                out_dying[LOCAL] = 0;
            end

            // NI link state
            if (!ni_up) begin
                if (ni_pin) begin
                    ni_down_cyc = cyc;
                end
                ni_up_cyc = cyc;
            end
            ni_pin = ni_up;
            both = ni_up && cyc > ni_up_cyc + 3 && s_local_out_up && s_fabric_rst_n && !rx_ignore();
            if (both && !ni_both_up) begin
                close_rx(LOCAL);
                for (int v = 0; v < NV; v++) begin
                    rx_owed[LOCAL][v] = DEPTH - rx_occ[LOCAL][v];
                    tile_cred[LOCAL][v] = 0;
                    tx_cred[LOCAL][v] = 0;
                end
                in_lost[LOCAL] = 0;
            end
            if (!both && ni_both_up) begin
                for (int v = 0; v < NV; v++) begin
                    rx_owed[LOCAL][v] = 0;
                end
                if (!ni_up) begin
                    input_left_up(LOCAL);
                end
                abort_tx(LOCAL);
            end
            ni_both_up = both;

            for (int d = 0; d < 4; d++) begin
                if (early_watch[d]) begin
                    tile_words_open(d);
                end
                word_good[d] = check_word(d);
                if (early_watch[d]) begin
                    early_ack_word(d, word_good[d]);
                end
            end
            if (!rx_ignore()) begin
                for (int d = 0; d < 5; d++) begin
                    rx_step(d, d < 4 ? word_good[d] : 1'b1);
                end
            end else begin
                for (int d = 0; d < 5; d++) begin
                    credit_now[d] = 2'b00;
                end
            end
            for (int d = 0; d < 5; d++) begin
                tx_step(d);
            end
        endfunction

        // ------------------------------------------------------------------------
        // Sideband models
        // ------------------------------------------------------------------------
        // The neighbour's credit counters hold only what came in ACKED or UP, so they are kept here
        function void nb_enter_up(input int d);
            bit was_down;
            was_down = nb_from_down[d];
            nb_from_down[d] = 0;
            nb_state[d] = UP;
            nb_sent_req[d] = 0;
            in_lost[d] = 0;
            close_rx(d);
            for (int v = 0; v < NV; v++) begin
                tile_cred[d][v] = 0;
                rx_owed[d][v] = DEPTH - rx_occ[d][v];
            end
            mark_known[d] = 0;
            if (was_down) begin
                out_dying[d] = 0;
            end
        endfunction

        // A link that trains is not DOWN, so its output is live again. A TRAIN_REQ from the tile tells
        // that only after a bring-up, because the tile also sends one as it retrains into DOWN.
        function void tile_left_down(input int d, input bit acked);
            if (acked || (live_unsure[d] && live_target[d])) begin
                set_live(d, 1, 0);
            end
        endfunction

        // Open packets of the tile input are closed when the link leaves ACKED or UP
        function void nb_leave(input int d, input int state);
            if ((nb_state[d] == UP || nb_state[d] == ACKED) && !in_lost[d]) begin
                input_left_up(d);
            end
            if (nb_state[d] == DOWN) begin
                nb_from_down[d] = 1;
            end
            close_rx(d);
            if (state == DOWN) begin
                mark_free[d] = 1;
                if (chg_pending && rec_rounds_done) begin
                    old_void[d] = 1;
                end
            end
            for (int v = 0; v < NV; v++) begin
                tx_cur[d][v] = -1;
                tx_cred[d][v] = 0;
                rx_owed[d][v] = 0;
                tile_cred[d][v] = 0;
            end
            in_lost[d] = 0;
            tile_seen_up[d] = 0;
            tile_acked[d] = 0;
            ack_moved[d] = 0;
            done_pend[d] = 0;
            nb_sent_req[d] = 0;
            nb_state[d] = state;
        endfunction

        // The neighbour retrains: it leaves UP at once and asks with TRAIN_REQ. answered says
        // whether the tile will reply with TRAIN_ACK.
        function void nb_request(input int d, input bit fresh, input bit answered);
            req_from_up[d] = nb_state[d] == UP;
            if (nb_state[d] == UP) begin
                output_blip(d, cyc - 16, 64'h7fff_ffff_ffff);
                tile_words_open(d);
            end
            nb_leave(d, TRAIN);
            nb_sent_req[d] = 1;
            crossed[d] = 0;
            req_answered[d] = answered;
            q_push(SBQ + d, {M_TRAIN_REQ, 11'h000, fresh});
        endfunction

        function int expected_distance(input int d, input int k);
            int r;
            int dd;
            logic [4:0] allowed;
            r = k / dest_count;
            dd = k % dest_count;
            if (dd == node_id) begin
                return 0;
            end
            if (r == 0) begin
                return 255;
            end
            return entry_dist(d, dd, turn_reg[rec_epoch & 1], allowed);
        endfunction

        function void rounds_complete();
            rec_rounds_done = 1;
            for (int d = 0; d < 4; d++) begin
                old_void[d] = nb_state[d] == DOWN || nb_from_down[d] || nb_dead[d];
            end
            build_table(rec_epoch & 1);
            inj_unsure = 1;
            inj_switch_at = 0;
        endfunction

        // Checks of a FAULT from the tile
        function void tile_fault(input int d, input logic [11:0] arg);
            if (!rec_active) begin
                fail($sformatf("FAULT %0d on link %0d outside a recomputation", arg[7:0], d));
                return;
            end
            if (rec_epoch_loose && (arg[7:0] == ((rec_epoch + 1) & 255))) begin
                rec_epoch = arg[7:0];
                new_par = rec_epoch & 1;
            end
            rec_epoch_loose = 0;
            if (arg[7:0] != (rec_epoch & 255)) begin
                fail($sformatf("FAULT for epoch %0d on link %0d, expected %0d", arg[7:0], d, rec_epoch));
            end
            if (!fault_exp[d] || fault_got[d]) begin
                fail($sformatf("FAULT on link %0d not expected (origin %0d)", d, rec_origin));
            end
            if (dist_cnt[d] != 0) begin
                fail($sformatf("FAULT on link %0d after DISTANCE", d));
            end
            fault_got[d] = 1;
        endfunction

        // Checks of a TABLES_READY from the tile; 1 when it is the one for the epoch being built
        function bit tile_ready(input int d, input logic [11:0] arg);
            if (!rec_active || !rec_rounds_done) begin
                fail($sformatf("TABLES_READY on link %0d before the rounds ended", d));
                return 0;
            end
            if (arg[7:0] != (rec_epoch & 255)) begin
                fail($sformatf("TABLES_READY for epoch %0d on link %0d, expected %0d", arg[7:0], d, rec_epoch));
            end
            if (tile_tr_seen[d]) begin
                fail($sformatf("second TABLES_READY on link %0d", d));
            end
            tile_tr_seen[d] = 1;
            if (rec_live[d]) begin
                tile_tr_count++;
            end
            if (inj_switch_at == 0) begin
                inj_switch_at = cyc + 40;
            end
            tile_had_table = 1;
            return 1;
        endfunction

        // Checks of a DISTANCE from the tile; 1 when it is a step of the exchange
        function bit tile_step(input int d, input logic [11:0] arg);
            int want;
            if (!rec_active || !rec_live[d]) begin
                fail($sformatf("DISTANCE on link %0d outside the rounds", d));
                return 0;
            end
            if (dist_cnt[d] >= rounds * dest_count) begin
                fail($sformatf("extra DISTANCE on link %0d", d));
                return 0;
            end
            want = expected_distance(d, dist_cnt[d]);

            // Each step waits for one DISTANCE from every neighbour that is not DOWN
            for (int n = 0; n < 4; n++) begin
                if (rec_live[n] && nb_state[n] != DOWN && !nb_dead[n] && dist_moved[n] < dist_cnt[d]) begin
                    fail($sformatf("DISTANCE %0d on link %0d before DISTANCE %0d from link %0d",
                                   dist_cnt[d], d, dist_cnt[d] - 1, n));
                end
            end
            if (fault_exp[d] && !fault_got[d]) begin
                fail($sformatf("DISTANCE on link %0d before FAULT", d));
                fault_got[d] = 1;
            end
            if (arg[7:0] != want && !dist_loose) begin
                fail($sformatf("DISTANCE %0d on link %0d for destination %0d round %0d, expected %0d",
                               arg[7:0], d, dist_cnt[d] % dest_count, dist_cnt[d] / dest_count, want));
            end
            return 1;
        endfunction

        function void step_taken(input int d);
            bit done;
            dist_cnt[d]++;
            done = 1;
            for (int n = 0; n < 4; n++) begin
                if (rec_live[n] && dist_cnt[n] < rounds * dest_count) begin
                    done = 0;
                end
            end
            if (done) begin
                rounds_complete();
            end
        endfunction

        function void tile_message(input int d, input logic [15:0] m);
            logic [3:0]  kind;
            logic [11:0] arg;
            if (trace) begin
                $display("%0d tile -> %0d: %h", cyc, d, m);
            end
            kind = m[15:12];
            arg = m[11:0];
            if (nb_dead[d]) begin
                return;
            end
            if (peer_engine[d] && (kind == M_FAULT || kind == M_DISTANCE || kind == M_READY)) begin
                peer_message(d, kind, arg);
                return;
            end
            if (remote_on[d] && (kind == M_FAULT || kind == M_DISTANCE || kind == M_READY)) begin
                remote_message(d, kind, arg);
                return;
            end
            // The neighbour stays UP through a retrain that its early TRAIN_ACK ends, and the tile's
            // TRAIN_REQ can be overwritten by its TRAIN_DONE before it leaves
            if (early_ack[d] && (kind == M_TRAIN_REQ || kind == M_TRAIN_DONE)) begin
                if (kind == M_TRAIN_REQ && arg[0] != !tile_had_table) begin
                    fail($sformatf("TRAIN_REQ on link %0d with fresh %0d", d, arg[0]));
                end
                if (kind == M_TRAIN_DONE) begin
                    done_seen[d]++;
                end

                // The TRAIN_ACK came before the tile left UP
                if (kind == M_TRAIN_REQ && early_watch[d] && early_up[d] < 0) begin
                    q_push(SBQ + d, {M_TRAIN_ACK, 11'h000, 1'b0});
                end
                expect_req[d] = 0;
                return;
            end
            case (kind)
                M_HEARTBEAT: begin
                end
                // A neighbour that retrains from UP sends inverted words at once, so the tile sees a
                // CRC error and asks too. The neighbour then follows the same rules as the tile.
                M_TRAIN_REQ: begin
                    bit crossing;
                    if (arg[0] != !tile_had_table) begin
                        fail($sformatf("TRAIN_REQ on link %0d with fresh %0d", d, arg[0]));
                    end
                    crossing = nb_state[d] == TRAIN && nb_sent_req[d];
                    if (crossing) begin
                        crossed[d] = 1;
                        if (req_from_up[d]) begin
                            exp_crc[d]++;
                        end
                    end else begin
                        if (!expect_req[d] && nb_state[d] != DOWN && !proto_loose) begin
                            fail($sformatf("unexpected TRAIN_REQ on link %0d", d));
                        end
                        tile_words(d, WORD_BAD, 0);
                        if (nb_state[d] == DOWN) begin
                            tile_left_down(d, 1'b0);
                        end
                    end
                    expect_req[d] = 0;
                    if (!nb_no_reply[d]) begin
                        nb_leave(d, ACKED);
                        q_push(SBQ + d, {M_TRAIN_ACK, 11'h000, nb_fresh_reply[d]});
                    end
                end
                M_TRAIN_ACK: begin
                    ack_seen[d]++;
                    if (arg[0] != !tile_had_table) begin
                        fail($sformatf("TRAIN_ACK on link %0d with fresh %0d", d, arg[0]));
                    end
                    if (nb_state[d] == TRAIN && nb_sent_req[d] && req_answered[d]) begin
                        nb_enter_up(d);
                        tile_left_down(d, 1'b1);
                        tile_words(d, WORD_GOOD, 0);
                        tile_acked[d] = 1;
                        acked_flits[d] = 0;
                        blip_hi[d] = cyc;
                        if (!nb_no_done[d]) begin
                            done_pend[d] = 1;
                            done_due[d] = sb_cyc + done_delay[d];
                        end
                    end else if (nb_state[d] == ACKED && crossed[d]) begin
                        // The tile may already be UP on the neighbour's TRAIN_ACK
                        nb_enter_up(d);
                        tile_words(d, WORD_GOOD, 0);
                        blip_hi[d] = cyc;
                        done_pend[d] = 1;
                        done_due[d] = sb_cyc + done_delay[d];
                    end else if (nb_state[d] == UP && crossed[d]) begin
                    end else if (!proto_loose) begin
                        fail($sformatf("unexpected TRAIN_ACK on link %0d (state %0d)", d, nb_state[d]));
                    end
                end
                M_TRAIN_DONE: begin
                    done_seen[d]++;
                    if (arg != 0) begin
                        fail($sformatf("TRAIN_DONE on link %0d with argument %h", d, arg));
                    end
                    if (nb_state[d] == ACKED && ack_moved[d]) begin
                        nb_enter_up(d);
                        tile_words(d, WORD_GOOD, 0);
                        tile_seen_up[d] = 1;
                    end else if (nb_state[d] == UP && crossed[d]) begin
                        tile_seen_up[d] = 1;
                    end else if (!proto_loose) begin
                        fail($sformatf("unexpected TRAIN_DONE on link %0d (state %0d)", d, nb_state[d]));
                    end
                end
                M_FAULT: begin
                    tile_fault(d, arg);
                end
                M_READY: begin
                    if (tile_ready(d, arg)) begin
                        if (!nb_eager[d]) begin
                            nb_tr_pend[d] = 1;
                            nb_tr_due[d] = sb_cyc + tr_delay[d];
                        end
                        flip_req[d] = 1;
                        flip_at[d] = cyc + 5 + $urandom_range(20);
                    end
                end
                M_DISTANCE: begin
                    if (tile_step(d, arg)) begin
                        int dd;
                        dd = dist_cnt[d] % dest_count;

                        // An eager neighbour sends each DISTANCE before the tile's for the same step, a
                        // slow one waits before its reply, and only the eager one has its tables ready
                        // as soon as it has the tile's last DISTANCE
                        if (nb_eager[d]) begin
                            if (dist_cnt[d] == 0) begin
                                q_push(SBQ + d, {M_DISTANCE, 4'h0, 8'(reply[d][0])});
                            end
                            if (dist_cnt[d] + 1 < rounds * dest_count) begin
                                q_push(SBQ + d, {M_DISTANCE, 4'h0, 8'(reply[d][(dist_cnt[d] + 1) % dest_count])});
                            end else if (!nb_tr_early[d]) begin
                                nb_tr_pend[d] = 1;
                                nb_tr_due[d] = sb_cyc;
                            end

                            // Early in the second round TABLES_READY and a repeated FAULT follow a
                            // DISTANCE at once, both for the epoch being built
                            if (dist_cnt[d] == dest_count && nb_tr_early[d]) begin
                                q_push(SBQ + d, {M_READY, 4'h0, 8'(rec_epoch)});
                                q_push(SBQ + d, {M_FAULT, 4'h0, 8'(rec_epoch)});
                            end
                        end else if (nb_ahead[d]) begin
                            // The first DISTANCE went out with FAULT, so each reply is one step ahead
                            if (dist_cnt[d] + 1 < rounds * dest_count) begin
                                q_push(SBQ + d, {M_DISTANCE, 4'h0, 8'(reply[d][(dist_cnt[d] + 1) % dest_count])});
                            end
                        end else if (!nb_bulk[d]) begin
                            q_push(SBQ + (d), {M_DISTANCE, 4'h0, 8'(reply[d][dd])});
                        end
                        nb_hold_until[d] = sb_cyc + nb_slow[d];
                        step_taken(d);
                    end
                end
                default: begin
                    fail($sformatf("message %h of unknown type on link %0d", m, d));
                end
            endcase
        endfunction

        function void nb_beat_moved(input int d, input logic [15:0] m);
            if (trace && m[15:12] != 4'h1) begin
                $display("%0d %0d -> tile: %h", cyc, d, m);
            end
            nb_last_tx[d] = sb_cyc;
            case (m[15:12])
                M_DISTANCE: begin
                    if (remote_on[d]) begin
                        remote_moved(d);
                    end else begin
                        dist_moved[d]++;
                    end
                end
                M_FAULT: begin
                    if (remote_on[d]) begin
                        remote_fault_epoch[d] = m[7:0];
                    end
                end
                M_TRAIN_ACK: begin
                    if (nb_state[d] == ACKED) begin
                        ack_moved[d] = 1;
                        if (!nb_fresh_reply[d]) begin
                            tile_words(d, WORD_GOOD, -1);
                        end
                    end
                end
                M_TRAIN_REQ: begin
                    if (nb_state[d] == TRAIN && req_answered[d]) begin
                        tile_words_open(d);
                    end
                end
                M_TRAIN_DONE: begin
                    tile_acked[d] = 0;
                end
                M_READY: begin
                    if (m[7:0] == 8'(rec_epoch)) begin
                        nb_tr_sent[d] = 1;
                    end
                    ready_moved[d]++;
                end
                default: begin
                end
            endcase
        endfunction

        // A neighbour whose link came up from DOWN builds the epoch that the tile builds, with the tile
        // as its only neighbour. Each step sends one DISTANCE and waits for one from the tile, and
        // TABLES_READY follows the last step. A TABLES_READY from the tile before any DISTANCE means
        // that the tile built the epoch without it, which ends its exchange at once. It changes its
        // markers once it also has the tile's TABLES_READY. The tile's output to it has no
        // TABLES_READY condition, because it was DOWN when the exchange began.
        function void peer_start(input int d);
            peer_started[d] = 1;
            peer_epoch[d] = rec_epoch;
            peer_sent[d] = 1;
            peer_got[d] = 0;
            peer_done[d] = 0;
            peer_ready[d] = 0;
            q_push(SBQ + d, {M_FAULT, 4'h0, 8'(rec_epoch)});
            q_push(SBQ + d, {M_DISTANCE, 4'h0, 8'(reply[d][0])});
        endfunction

        function void peer_message(input int d, input logic [3:0] kind, input logic [11:0] arg);
            int steps;
            steps = rounds * dest_count;
            if (kind == M_DISTANCE) begin
                peer_got[d]++;
                if (peer_got[d] == peer_sent[d] && peer_sent[d] < steps) begin
                    q_push(SBQ + d, {M_DISTANCE, 4'h0, 8'(reply[d][peer_sent[d] % dest_count])});
                    peer_sent[d]++;
                end else if (peer_got[d] == steps && !peer_done[d]) begin
                    peer_done[d] = 1;
                    q_push(SBQ + d, {M_READY, 4'h0, 8'(peer_epoch[d])});
                end
            end else if (kind == M_READY && arg[7:0] == 8'(peer_epoch[d])) begin
                peer_ready[d] = 1;
                if (peer_got[d] == 0 && !peer_done[d]) begin
                    peer_done[d] = 1;
                    q_push(SBQ + d, {M_READY, 4'h0, 8'(peer_epoch[d])});
                end
            end
            if (peer_done[d] && peer_ready[d] && !flip_req[d]) begin
                flip_req[d] = 1;
                flip_at[d] = cyc + 5;
            end
        endfunction

        function void sb_edge();
            sb_cyc++;
            for (int d = 0; d < 4; d++) begin
                // Tile to neighbour
                tile_since[d]++;
                if (s_sbo_valid[d] && s_sbo_ready[d] && s_sb_rst_n && s_fabric_rst_n) begin
                    if (s_sbo_data[d][15:12] == M_HEARTBEAT && !sb_ready_random && sb_cyc > hb_check_from
                        && tile_since[d] < hb_period - 1) begin
                        fail($sformatf("heartbeat on link %0d only %0d sideband cycles after the last message", d, tile_since[d]));
                    end
                    tile_message(d, s_sbo_data[d]);
                    tile_gap[d] = 0;
                    tile_since[d] = 0;
                end else if (s_sbo_ready[d]) begin
                    tile_gap[d]++;
                end
                if (!s_sb_rst_n || !s_fabric_rst_n || sb_cyc < hb_check_from) begin
                    tile_gap[d] = 0;
                end
                if (tile_gap[d] > hb_period + 8) begin
                    fail($sformatf("no message from the tile on link %0d for %0d sideband cycles", d, tile_gap[d]));
                    tile_gap[d] = 0;
                end

                // Ready is low while either reset is active
                if (s_sbi_ready[d] && ((!s_sb_rst_n && sb_cyc > sb_rst_fall_sb + 3)
                                     || (!s_fabric_rst_n && sb_cyc > fab_rst_fall_sb + 5))) begin
                    fail($sformatf("sideband %0d ready high during reset", d));
                end

                // Neighbour to tile
                if (s_sbi_valid[d] && s_sbi_ready[d]) begin
                    logic [15:0] m;
                    m = q_pop(SBQ + (d));
                    nb_beat_moved(d, m);
                end
                if (peer_engine[d] && !peer_started[d] && nb_state[d] == UP) begin
                    peer_start(d);
                end
                if (remote_on[d]) begin
                    remote_step(d);
                end
                if (done_pend[d] && sb_cyc >= done_due[d]) begin
                    done_pend[d] = 0;
                    q_push(SBQ + d, {M_TRAIN_DONE, 12'h000});
                end
                if (nb_tr_pend[d] && sb_cyc >= nb_tr_due[d]) begin
                    nb_tr_pend[d] = 0;
                    q_push(SBQ + (d), {M_READY, 4'h0, 8'(rec_epoch)});
                end
                if (!nb_dead[d] && q_size(SBQ + (d)) == 0 && sb_cyc - nb_last_tx[d] >= hb_gap) begin
                    q_push(SBQ + (d), {M_HEARTBEAT, 12'h000});
                end
                if (!nb_dead[d] && q_size(SBQ + (d)) > 0 && sb_cyc >= nb_hold_until[d]) begin
                    d_sbi_valid[d] = 1'b1;
                    d_sbi_data[d] = q_front(SBQ + d);
                    if (early_offset[d] >= 0 && d_sbi_data[d][15:12] == M_TRAIN_ACK) begin
                        corrupt_at[d] = cyc + early_offset[d];
                        early_offset[d] = -1;
                    end
                end else begin
                    d_sbi_valid[d] = 1'b0;
                    d_sbi_data[d] = 16'h0000;
                end
                if (sb_stall[d]) begin
                    d_sbo_ready[d] = 1'b0;
                end else if (sb_ready_random) begin
                    d_sbo_ready[d] = ($urandom_range(3) != 0);
                end else begin
                    d_sbo_ready[d] = 1'b1;
                end
            end
        endfunction

        // ------------------------------------------------------------------------
        // Engine of a neighbour at another point of the epoch sequence
        // ------------------------------------------------------------------------
        // The neighbour behind link d keeps its own epoch and exchange. A FAULT from the tile one epoch
        // ahead of its exchange takes the tile out of it and holds the tile's DISTANCEs for the next
        // one, a FAULT one epoch behind drops them up to the tile's next TABLES_READY. Its other
        // neighbours end each of its exchanges remote_others_time sideband cycles after its release,
        // and its changeover ends once its marker and the tile's marker on the link show the new parity.
        function void remote_begin(input int d, input int epoch);
            remote_on[d] = 1;
            remote_epoch[d] = epoch;
            remote_state[d] = ENGINE_IDLE;
            remote_target[d] = epoch;
            remote_member[d] = 0;
            remote_outside[d] = 0;
            remote_quiet[d] = 0;
            remote_drop[d] = 0;
            remote_held[d] = 0;
            remote_pending[d] = 0;
            remote_pending_quiet[d] = 0;
            remote_sent[d] = 0;
            remote_got[d] = 0;
            remote_ready_epoch[d] = -1;
            remote_ready_due[d] = 0;
            remote_write_hold[d] = 0;
            remote_release_delay[d] = 4;
            remote_release_at[d] = -1;
            remote_others_time[d] = 40;
            remote_others_at[d] = 0;
            remote_was_up[d] = nb_state[d] == UP;
            remote_moved_epoch[d] = -1;
            remote_moved_count[d] = 0;
            remote_fault_epoch[d] = -1;
            remote_tile_steps[d] = 0;
            remote_no_flood[d] = 0;
            remote_deaf[d] = 0;
            remote_listen_at[d] = -1;
            nb_mark[d] = {2{epoch[0]}};
            q_clear(TAGQ + d);
        endfunction

        // Its distances for a flit from the tile in the exchange of epoch, with the links of dead out
        function void remote_vector_fill(input int d, input int epoch, input logic [3:0] dead);
            int nb_node;
            nb_node = mesh_next(node_id, d);
            mesh_distances(turn_reg[epoch & 1], dead[0], dead[1], dead[2], dead[3]);
            for (int dd = 0; dd < 256; dd++) begin
                remote_vector[d][epoch & 1][dd] = (nb_node >= 0 && dd < dest_count) ? vdist[nb_node][opposite(d)][dd] : 255;
            end
        endfunction

        function void remote_push(input int d, input logic [15:0] m, input int epoch);
            if (trace) begin
                $display("%0d remote %0d queues %h (epoch %0d, state %0d)", cyc, d, m, remote_epoch[d], remote_state[d]);
            end
            q_push(SBQ + d, m);
            if (m[15:12] == M_DISTANCE) begin
                q_push(TAGQ + d, epoch);
            end
        endfunction

        // One of its DISTANCE beats moved into the tile
        function void remote_moved(input int d);
            int epoch;
            epoch = q_pop(TAGQ + d);
            if (epoch == remote_moved_epoch[d]) begin
                remote_moved_count[d]++;
            end else begin
                remote_moved_epoch[d] = epoch;
                remote_moved_count[d] = 1;
            end
            if (rec_active && epoch == rec_epoch) begin
                dist_moved[d]++;
            end
        endfunction

        // Interrupt raised; its own software releases after remote_release_delay sideband cycles
        function void remote_start(input int d, input int target, input bit quiet);
            remote_state[d] = ENGINE_WAIT;
            remote_target[d] = target & 255;
            remote_quiet[d] = quiet;
            remote_release_at[d] = remote_release_delay[d] >= 0 ? sb_cyc + remote_release_delay[d] : -1;
        endfunction

        function void remote_advance(input int d);
            if (remote_member[d] && remote_got[d] == remote_sent[d] && remote_sent[d] < rounds * dest_count) begin
                remote_push(d, {M_DISTANCE, 4'h0, 8'(remote_vector[d][remote_target[d] & 1][remote_sent[d] % dest_count])},
                            remote_target[d]);
                remote_sent[d]++;
            end
        endfunction

        function void remote_flood(input int d);
            remote_state[d] = ENGINE_RUN;
            remote_member[d] = nb_state[d] != DOWN && !nb_dead[d] && !remote_outside[d]
                               && remote_ready_epoch[d] != remote_target[d];
            remote_outside[d] = 0;
            remote_sent[d] = 0;
            remote_got[d] = 0;
            remote_others_at[d] = sb_cyc + remote_others_time[d];
            if (remote_member[d]) begin
                if (!remote_quiet[d]) begin
                    remote_push(d, {M_FAULT, 4'h0, 8'(remote_target[d])}, 0);
                end
                remote_advance(d);
                while (remote_held[d] > 0 && remote_got[d] < rounds * dest_count) begin
                    remote_held[d]--;
                    remote_got[d]++;
                    remote_advance(d);
                end
            end
        endfunction

        function void remote_flip(input int d);
            remote_ready_due[d] = 0;
            flip_value[d] = remote_epoch[d] & 1;
            flip_req[d] = 1;
            flip_at[d] = cyc + 5;
        endfunction

        function void remote_write(input int d);
            remote_push(d, {M_READY, 4'h0, 8'(remote_target[d])}, 0);
            remote_epoch[d] = remote_target[d];
            remote_state[d] = ENGINE_CHANGE;
            if (!remote_member[d] || remote_ready_epoch[d] == remote_target[d]) begin
                remote_flip(d);
            end else begin
                remote_ready_due[d] = 1;
            end
        endfunction

        function void remote_step(input int d);
            bit   up;
            logic parity;
            up = nb_state[d] == UP;

            // Link event. A deaf neighbour takes no message until two sideband cycles after its release.
            if (up && !remote_was_up[d]) begin
                if (remote_deaf[d] && remote_release_delay[d] >= 0) begin
                    sb_stall[d] = 1;
                    remote_listen_at[d] = sb_cyc + remote_release_delay[d] + 2;
                end
                if (remote_state[d] == ENGINE_IDLE) begin
                    remote_start(d, remote_epoch[d] + 1, 0);
                end else if (remote_state[d] == ENGINE_WAIT) begin
                    remote_quiet[d] = 0;
                end else begin
                    remote_pending_quiet[d] = 0;
                    remote_pending[d] = 1;
                end
            end
            remote_was_up[d] = up;
            if (remote_listen_at[d] >= 0 && sb_cyc >= remote_listen_at[d]) begin
                sb_stall[d] = 0;
                remote_listen_at[d] = -1;
            end

            parity = remote_epoch[d][0];
            case (remote_state[d])
                ENGINE_WAIT: begin
                    if (remote_release_at[d] >= 0 && sb_cyc >= remote_release_at[d]) begin
                        remote_flood(d);
                    end
                end
                ENGINE_RUN: begin
                    if ((!remote_member[d] || remote_got[d] >= rounds * dest_count) && sb_cyc >= remote_others_at[d]
                        && !remote_write_hold[d]) begin
                        remote_write(d);
                    end
                end
                ENGINE_CHANGE: begin
                    if (!remote_ready_due[d] && !flip_req[d] && nb_mark[d] == {2{parity}}
                        && (!mark_known[d] || out_mark[d] == {2{parity}})) begin
                        remote_state[d] = ENGINE_IDLE;
                        if (remote_pending[d]) begin
                            remote_pending[d] = 0;
                            remote_start(d, remote_epoch[d] + 1, remote_pending_quiet[d]);
                        end
                    end
                end
                default: begin
                end
            endcase
        endfunction

        // A message from the tile: the checks of the tile's exchange, then the neighbour's rules
        function void remote_message(input int d, input logic [3:0] kind, input logic [11:0] arg);
            int x;
            int exchange;
            x = arg[7:0];
            exchange = remote_state[d] == ENGINE_IDLE ? (remote_epoch[d] + 1) & 255 : remote_target[d];
            if (trace) begin
                $display("%0d tile -> remote %0d: type %0d epoch or distance %0d (neighbour state %0d, exchange %0d)",
                         cyc, d, kind, x, remote_state[d], exchange);
            end
            case (kind)
                M_FAULT: begin
                    if (rec_live[d]) begin
                        tile_fault(d, arg);
                    end else if (!rec_active || x != (rec_epoch & 255)) begin
                        fail($sformatf("FAULT %0d on link %0d, the tile builds %0d", x, d, rec_epoch));
                    end else if (remote_no_flood[d]) begin
                        fail($sformatf("FAULT %0d on link %0d after its neighbour's FAULT %0d", x, d, remote_fault_epoch[d]));
                    end
                    if (x == exchange) begin
                        if (remote_state[d] == ENGINE_IDLE) begin
                            remote_start(d, x, 1);
                        end else if (remote_state[d] != ENGINE_WAIT && !remote_member[d]) begin
                            remote_drop[d] = 1;
                        end
                    end else if (x == ((exchange + 1) & 255)) begin
                        // The tile is one epoch ahead
                        remote_member[d] = 0;
                        remote_pending_quiet[d] = !remote_pending[d] || remote_pending_quiet[d];
                        remote_pending[d] = 1;
                        if (remote_state[d] == ENGINE_IDLE) begin
                            remote_start(d, exchange, 0);
                        end
                        if (remote_state[d] == ENGINE_WAIT) begin
                            remote_outside[d] = 1;
                        end
                    end else if (x == ((exchange + 255) & 255)) begin
                        remote_drop[d] = 1;
                    end else begin
                        // The tile is apart
                        remote_member[d] = 0;
                        remote_drop[d] = 1;
                    end
                end
                M_DISTANCE: begin
                    if (rec_active && !rec_rounds_done && rec_live[d]) begin
                        if (tile_step(d, arg)) begin
                            step_taken(d);
                        end
                    end else if (rec_active && !rec_rounds_done) begin
                        if (remote_no_flood[d] || remote_tile_steps[d] > 0) begin
                            fail($sformatf("DISTANCE %0d of exchange %0d on link %0d, whose neighbour sent FAULT %0d",
                                           remote_tile_steps[d], rec_epoch, d, remote_fault_epoch[d]));
                        end
                    end else begin
                        fail($sformatf("DISTANCE on link %0d outside the rounds", d));
                    end
                    remote_tile_steps[d]++;
                    if (remote_state[d] == ENGINE_RUN && remote_member[d] && !remote_drop[d]) begin
                        if (remote_got[d] >= rounds * dest_count) begin
                            fail($sformatf("extra DISTANCE on link %0d in its neighbour's exchange %0d", d, remote_target[d]));
                        end
                        remote_got[d]++;
                        remote_advance(d);
                    end else if (remote_state[d] == ENGINE_IDLE && !remote_pending[d] && !remote_drop[d]) begin
                        fail($sformatf("DISTANCE on link %0d, whose neighbour has no recomputation", d));
                    end else if (!remote_drop[d]) begin
                        remote_held[d]++;
                    end
                end
                M_READY: begin
                    if (rec_live[d]) begin
                        void'(tile_ready(d, arg));
                    end else if (!rec_active || !rec_rounds_done || x != (rec_epoch & 255)) begin
                        fail($sformatf("TABLES_READY %0d on link %0d, the tile builds %0d", x, d, rec_epoch));
                    end
                    remote_drop[d] = 0;
                    remote_ready_epoch[d] = x;
                    if (remote_state[d] == ENGINE_RUN && x == remote_target[d] && remote_got[d] == 0) begin
                        remote_member[d] = 0;
                    end
                    if (remote_state[d] == ENGINE_CHANGE && remote_ready_due[d] && x == remote_epoch[d]) begin
                        remote_flip(d);
                    end
                end
                default: begin
                end
            endcase
        endfunction

        // ------------------------------------------------------------------------
        // Registers, recomputation and resets
        // ------------------------------------------------------------------------
        function void shadow_write(input logic [7:0] off, input logic [31:0] data);
            case (off)
                R_NODE_ID:       node_id = data[7:0];
                R_DEST_COUNT:    dest_count = data[8:0];
                R_ROUNDS:        rounds = data[7:0];
                R_HB_PERIOD: begin
                    hb_period = data[15:0];
                    hb_check_from = sb_cyc + 2 * hb_period + 40;
                end
                R_HB_MISS_LIMIT: hb_miss_limit = data[3:0];
                R_TURN0:         turn_reg[0] = data[24:0];
                R_TURN1:         turn_reg[1] = data[24:0];
                R_IRQ_ENABLE:    irq_enable = data[2:0];
                R_CRC_ERRORS: begin
                    for (int d = 0; d < 4; d++) begin
                        exp_crc[d] = 0;
                    end
                end
                R_RETRAINS: begin
                    for (int d = 0; d < 4; d++) begin
                        exp_retrain[d] = 0;
                    end
                end
                R_POISONED:      exp_poisoned = 0;
                R_PROTOCOL:      exp_proto = 0;
                R_CMD: begin
                    for (int d = 0; d < 4; d++) begin
                        if (data[4 + d] && !live_target[d]) begin
                            set_live(d, 1, -1);
                        end
                    end
                end
                default: begin
                end
            endcase
        endfunction

        function int link_state(input int d);
            return status[16 + 2*d +: 2];
        endfunction

        // Distances that the neighbours send, from the tile's links in the exchange
        function void fill_replies();
            int nb_node;
            mesh_distances(turn_reg[new_par], !rec_live[0], !rec_live[1], !rec_live[2], !rec_live[3]);
            for (int d = 0; d < 4; d++) begin
                nb_node = mesh_next(node_id, d);
                for (int dd = 0; dd < 256; dd++) begin
                    reply[d][dd] = (nb_node >= 0 && dd < dest_count) ? vdist[nb_node][opposite(d)][dd] : 255;
                end
            end
        endfunction

        function void prepare_recompute(input int origin);
            rec_active = 1;
            rec_epoch = (epoch_num + 1) & 255;
            new_par = rec_epoch & 1;
            rec_origin = origin;
            rec_rounds_done = 0;
            tile_tr_count = 0;
            for (int d = 0; d < 4; d++) begin
                rec_live[d] = nb_state[d] == UP && !nb_dead[d];
                mark_free[d] = !rec_live[d];
                mark_rx_cyc[d][0] = -1;
                mark_rx_cyc[d][1] = -1;
                new_mark_at[d][0] = -1;
                new_mark_at[d][1] = -1;
                fault_exp[d] = rec_live[d] && d != origin;
                fault_got[d] = 0;
                dist_cnt[d] = 0;
                dist_moved[d] = 0;
                tile_tr_seen[d] = 0;
                nb_tr_sent[d] = 0;
                nb_tr_pend[d] = 0;
                remote_tile_steps[d] = 0;
                if (remote_on[d]) begin
                    dist_moved[d] = remote_moved_epoch[d] == rec_epoch ? remote_moved_count[d] : 0;
                end else begin
                    flip_req[d] = 0;
                end
            end
            fill_replies();
            tbl_valid[new_par] = 0;
            chg_pending = 1;
            if (!rec_live[0] && !rec_live[1] && !rec_live[2] && !rec_live[3]) begin
                rounds_complete();
            end
        endfunction

        function void bench_fabric_reset();
            fab_rst_fall_cyc = cyc;
            fab_rst_fall_sb = sb_cyc;
            words_free_until = cyc + 8;
            flush_all();
            for (int d = 0; d < 4; d++) begin
                nb_state[d] = DOWN;
                nb_sent_req[d] = 0;
                nb_from_down[d] = 0;
                tile_seen_up[d] = 0;
                tile_acked[d] = 0;
                ack_moved[d] = 0;
                done_pend[d] = 0;
                crossed[d] = 0;
                tile_words(d, WORD_BAD, 0);
                nb_mark[d] = 2'b00;
                mark_free[d] = 1;
                flip_req[d] = 0;
                nb_tr_pend[d] = 0;
                expect_req[d] = 0;
                old_void[d] = 0;
                in_lost[d] = 0;
                mark_known[d] = 0;
                out_dying[d] = 0;
                q_clear(SBQ + (d));
                for (int v = 0; v < NV; v++) begin
                    rx_owed[d][v] = 0;
                end
            end
            for (int o = 0; o < 5; o++) begin
                ptr[o] = 0;
                ptr_known[o] = 1;
                set_live(o, o == LOCAL ? ni_up : 1'b0, 0);
            end
            tbl_valid[0] = 0;
            tbl_valid[1] = 0;
            turn_known[0] = 0;
            turn_known[1] = 0;
            epoch_num = 0;
            cur_par = 0;
            new_par = 0;
            inj_par = 0;
            inj_unsure = 0;
            chg_pending = 0;
            rec_active = 0;
            tile_had_table = 0;
            node_id = 0;
            dest_count = 256;
            rounds = 12;
            hb_period = 64;
            irq_enable = 3'b000;
            for (int d = 0; d < 4; d++) begin
                exp_crc[d] = 0;
                exp_retrain[d] = 0;
            end
            exp_poisoned = 0;
            exp_proto = 0;
        endfunction

        function void bench_sb_reset();
            sb_rst_fall_sb = sb_cyc;
            for (int d = 0; d < 4; d++) begin
                if (nb_state[d] != DOWN) begin
                    output_dying(d);
                end
                nb_leave(d, DOWN);
                tile_words(d, WORD_BAD, 60);
                nb_tr_pend[d] = 0;
                flip_req[d] = 0;
                expect_req[d] = 0;
                q_clear(SBQ + (d));
            end
            if (rec_active && !rec_rounds_done) begin
                rec_active = 0;
                rec_epoch_loose = 1;
                tbl_valid[new_par] = 0;
                chg_pending = 0;
                inj_unsure = 0;
            end
        endfunction

        // The neighbour's sideband falls silent. Its link stays UP on its side: it sends valid idle
        // words and takes flits until the tile declares the link DOWN.
        function void silence(input int d);
            output_dying(d);
            if (!in_lost[d]) begin
                input_left_up(d);
            end
            for (int v = 0; v < NV; v++) begin
                tx_cur[d][v] = -1;
            end
            nb_dead[d] = 1;
            mark_free[d] = 1;
            tile_words(d, WORD_BAD, -1);
        endfunction

        // ------------------------------------------------------------------------
        // Traffic
        // ------------------------------------------------------------------------
        function int queued(input int d);
            int n;
            n = 0;
            for (int v = 0; v < NV; v++) begin
                n += q_size(TXQ + (d) * 2 + (v));
                if (tx_cur[d][v] >= 0) begin
                    n++;
                end
            end
            return n;
        endfunction

        // Destinations by the output that XY routing takes from this tile
        function int dest_towards(input int o);
            int x;
            int y;
            x = node_id % mesh_width;
            y = node_id / mesh_width;
            case (o)
                0: return (y - 1) * mesh_width + x;
                1: return y * mesh_width + x + 1 + $urandom_range(mesh_width - x - 2);
                2: return (y + 1) * mesh_width + x;
                3: return y * mesh_width + $urandom_range(x - 1);
                default: return node_id;
            endcase
        endfunction

        // Mostly destinations that the current table reaches from src, some that it does not
        function int random_dest(input int src);
            int d;
            int tries;
            tries = 0;
            do begin
                d = $urandom_range(dest_count - 1);
                tries++;
            end while ((src == LOCAL && d == node_id)
                       || (tries < 20 && $urandom_range(9) != 0 && tbl_valid[cur_par] && tbl_dist[cur_par][src][d] >= 255));
            return d;
        endfunction

        function void init();
            errors = 0;
            cyc = 0;
            sb_cyc = 0;
            fab_rst_fall_cyc = 0;
            fab_rst_rise_cyc = 0;
            sb_rst_fall_sb = 0;
            sb_rst_rise_sb = 0;
            fab_rst_fall_sb = 0;
            fab_rst_rise_sb = 0;
            ni_up = 1;
            ni_both_up = 0;
            ni_down_cyc = 0;
            ni_up_cyc = 0;
            ni_pin = 1;
            n_pkts = 0;
            blip_count = 0;
            for (int k = 0; k < 1024; k++) begin
                blip_lost[k] = 0;
            end
            for (int q = 0; q < QUEUES; q++) begin
                q_head[q] = 0;
                q_tail[q] = 0;
            end
            settled_upto = 0;
            lat_probe = -1;
            lat_sent = 0;
            lat_seen = 0;
            fair_out = -1;
            fair_count = 0;
            last_flit_out = 0;
            win_start = 0;
            win_end = 0;
            win_bits = 0;
            hb_gap = 8;
            hb_check_from = 64'h7fff_ffff_ffff;
            sb_ready_random = 0;
            retire_to_wait = 0;
            proto_loose = 0;
            counters_loose = 0;
            rec_epoch_loose = 0;
            rec_epoch = 0;
            rec_origin = -1;
            rec_rounds_done = 0;
            tile_tr_count = 0;
            inj_switch_at = 0;
            node_id_cfg = 8;
            dest_count_cfg = 16;
            mesh_width = MESH_W;
            rounds_cfg = 1;
            hb_period_cfg = 64;
            hb_miss_cfg = 4;
            turn_reg[0] = '0;
            turn_reg[1] = '0;
            status = '0;
            for (int i = 0; i < 16; i++) begin
                crc_nibble[i] = crc_serial(16'h0000, 4'(i));
            end
            ni_low_from = -1;
            ni_low_until = -1;
            dist_loose = 0;
            for (int d = 0; d < 5; d++) begin
                d_in_valid[d] = 1'b0;
                d_in_vc[d] = 1'b0;
                d_in_flit[d] = '0;
                d_in_credit[d] = 2'b00;
                in_lost[d] = 0;
                tx_last_vc[d] = 0;
                tx_rate[d] = 100;
                tx_stop[d] = 0;
                tx_pause_until[d] = 0;
                rx_hold[d] = 0;
                rx_hold_vc[d][0] = 0;
                rx_hold_vc[d][1] = 0;
                rx_rate[d] = 100;
                credit_now[d] = 2'b00;
                out_dying[d] = 0;
                blip_lo[d] = -1;
                blip_hi[d] = -1;
                blip_group[d] = 0;
                live_sure[d] = 0;
                live_unsure[d] = 0;
                live_target[d] = 0;
                live_until[d] = 0;
                for (int v = 0; v < NV; v++) begin
                    tx_cred[d][v] = 0;
                    tx_cur[d][v] = -1;
                    rx_occ[d][v] = 0;
                    rx_owed[d][v] = 0;
                    tile_cred[d][v] = 0;
                    rx_open[d][v] = -1;
                end
            end
            for (int d = 0; d < 4; d++) begin
                d_in_crc[d] = 16'h0000;
                d_sbi_valid[d] = 1'b0;
                d_sbi_data[d] = 16'h0000;
                d_sbo_ready[d] = 1'b1;
                nb_state[d] = DOWN;
                nb_dead[d] = 0;
                nb_sent_req[d] = 0;
                nb_from_down[d] = 0;
                nb_no_reply[d] = 0;
                nb_fresh_reply[d] = 0;
                ack_seen[d] = 0;
                tile_seen_up[d] = 0;
                tile_acked[d] = 0;
                ack_moved[d] = 0;
                done_pend[d] = 0;
                done_due[d] = 0;
                done_delay[d] = 0;
                nb_no_done[d] = 0;
                req_answered[d] = 0;
                crossed[d] = 0;
                req_from_up[d] = 0;
                acked_flits[d] = 0;
                acked_corrupt[d] = 0;
                word_mode[d] = WORD_EITHER;
                word_target[d] = WORD_BAD;
                word_until[d] = 0;
                nb_quiet[d] = 0;
                nb_eager[d] = 0;
                nb_tr_early[d] = 0;
                nb_slow[d] = 0;
                nb_hold_until[d] = 0;
                nb_mark[d] = 2'b00;
                flip_req[d] = 0;
                flip_at[d] = 0;
                corrupt_req[d] = 0;
                corrupt_more[d] = 0;
                corrupt_left[d] = 0;
                keep_sending[d] = 0;
                lost_cyc[d] = 0;
                credit_budget[d] = -1;
                early_ack[d] = 0;
                early_watch[d] = 0;
                early_offset[d] = -1;
                early_down[d] = -1;
                early_up[d] = -1;
                flip_hold[d] = 0;
                flip_after[d] = -1;
                nb_ahead[d] = 0;
                nb_bulk[d] = 0;
                sb_stall[d] = 0;
                done_seen[d] = 0;
                mark_cyc[d][0] = 0;
                mark_cyc[d][1] = 0;
                mark_rx_cyc[d][0] = -1;
                mark_rx_cyc[d][1] = -1;
                new_mark_at[d][0] = -1;
                new_mark_at[d][1] = -1;
                expect_req[d] = 0;
                out_mark[d] = 2'b00;
                mark_known[d] = 0;
                nb_last_tx[d] = 0;
                tile_gap[d] = 0;
                rec_live[d] = 0;
                fault_exp[d] = 0;
                fault_got[d] = 0;
                dist_cnt[d] = 0;
                dist_moved[d] = 0;
                tile_tr_seen[d] = 0;
                nb_tr_sent[d] = 0;
                nb_tr_pend[d] = 0;
                nb_tr_due[d] = 0;
                tr_delay[d] = 2 + d;
                corrupt_at[d] = -1;
                ready_moved[d] = 0;
                peer_engine[d] = 0;
                peer_started[d] = 0;
                peer_epoch[d] = 0;
                peer_sent[d] = 0;
                peer_got[d] = 0;
                peer_done[d] = 0;
                peer_ready[d] = 0;
                remote_on[d] = 0;
                flip_value[d] = -1;
                flip_after_tile[d] = 0;
                old_void[d] = 0;
            end
            bench_fabric_reset();
        endfunction

        task ahb_address(input logic [7:0] off, input bit write);
            vif.ahb_hsel <= 1'b1;
            vif.ahb_haddr <= BASE | {24'h0, off};
            vif.ahb_htrans <= 2'b10;
            vif.ahb_hwrite <= write;
        endtask

        task ahb_idle();
            vif.ahb_hsel <= 1'b0;
            vif.ahb_htrans <= 2'b00;
            vif.ahb_hwrite <= 1'b0;
        endtask

        task ahb_wait();
            do begin
                @(posedge vif.fabric_clk);
                if (vif.ahb_hresp !== 1'b0) begin
                    fail("HRESP not OKAY");
                end
            end while (vif.ahb_hreadyout !== 1'b1);
        endtask

        task ahb_write(input logic [7:0] off, input logic [31:0] data);
            @(posedge vif.fabric_clk);
            ahb_address(off, 1'b1);
            ahb_wait();
            ahb_idle();
            vif.ahb_hwdata <= data;
            ahb_wait();
            shadow_write(off, data);
        endtask

        // Write with a chosen HSEL and HTRANS; the shadow copy follows only a real transfer
        task ahb_write_raw(input logic [7:0] off, input logic [31:0] data, input logic sel, input logic [1:0] trans);
            @(posedge vif.fabric_clk);
            vif.ahb_hsel <= sel;
            vif.ahb_haddr <= BASE | {24'h0, off};
            vif.ahb_htrans <= trans;
            vif.ahb_hwrite <= 1'b1;
            ahb_wait();
            ahb_idle();
            vif.ahb_hwdata <= data;
            ahb_wait();
            if (sel && trans[1]) begin
                shadow_write(off, data);
            end
        endtask

        task ahb_read(input logic [7:0] off, output logic [31:0] data);
            @(posedge vif.fabric_clk);
            ahb_address(off, 1'b0);
            ahb_wait();
            ahb_idle();
            ahb_wait();
            data = vif.ahb_hrdata;
        endtask

        // Write, then read in the next transfer
        task ahb_write_read(input logic [7:0] off, input logic [31:0] wdata, input logic [7:0] roff,
                                      output logic [31:0] rdata);
            @(posedge vif.fabric_clk);
            ahb_address(off, 1'b1);
            ahb_wait();
            ahb_address(roff, 1'b0);
            vif.ahb_hwdata <= wdata;
            ahb_wait();
            shadow_write(off, wdata);
            ahb_idle();
            ahb_wait();
            rdata = vif.ahb_hrdata;
        endtask

        task expect_reg(input logic [7:0] off, input logic [31:0] want, input string what);
            logic [31:0] got;
            ahb_read(off, got);
            if (got !== want) begin
                fail($sformatf("%0s: register %h reads %h, expected %h", what, off, got, want));
            end
        endtask

        task read_status();
            ahb_read(R_STATUS, status);
        endtask

        task wait_cycles(input int n);
            repeat (n) @(posedge vif.fabric_clk);
        endtask

        task wait_links(input logic [3:0] which, input int state, input int limit);
            int t;
            t = 0;
            forever begin
                bit ok;
                read_status();
                ok = 1;
                // The tile reports UP before its TRAIN_DONE reaches the neighbour
                for (int d = 0; d < 4; d++) begin
                    if (which[d] && (link_state(d) != state || (state == UP && nb_state[d] != UP))) begin
                        ok = 0;
                    end
                end
                if (ok) begin
                    break;
                end
                t += 40;
                if (t > limit) begin
                    fail($sformatf("links %b did not reach state %0d, STATUS %h", which, state, status));
                    break;
                end
                wait_cycles(30);
            end
        endtask

        task check_irq(input string what);
            logic [31:0] first;
            logic [31:0] second;
            logic        pin;
            for (int k = 0; k < 8; k++) begin
                wait_cycles(4);
                ahb_read(R_IRQ_STATUS, first);
                wait_cycles(2);
                pin = vif.irq;
                ahb_read(R_IRQ_STATUS, second);
                if (first == second) begin
                    if (pin !== |(first[2:0] & irq_enable)) begin
                        fail($sformatf("%0s: irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", what, pin, first, irq_enable));
                    end
                    return;
                end
            end
            fail($sformatf("%0s: IRQ_STATUS never settled", what));
        endtask

        task release_recompute(input int origin);
            prepare_recompute(origin);
            ahb_write(R_CMD, 32'h1);
        endtask

        task wait_retired(input int limit);
            int t;
            int live_count;
            t = 0;
            forever begin
                read_status();
                live_count = 0;
                for (int d = 0; d < 4; d++) begin
                    if (rec_live[d]) begin
                        live_count++;
                    end
                end
                // A recomputation left pending by a link event or a FAULT starts at retirement
                if ((status[6:4] == 3'd0 || (retire_to_wait && status[6:4] == 3'd1)) && !status[3]
                    && status[15:8] == 8'(rec_epoch) && rec_rounds_done && tile_tr_count == live_count) begin
                    break;
                end
                t += 40;
                if (t > limit) begin
                    fail($sformatf("changeover to epoch %0d did not retire, STATUS %h, rounds done %0d, TABLES_READY %0d of %0d",
                                   rec_epoch, status, rec_rounds_done, tile_tr_count, live_count));
                    break;
                end
                wait_cycles(30);
            end
            for (int d = 0; d < 4; d++) begin
                if (rec_live[d] && nb_state[d] == UP && !nb_dead[d]) begin
                    if (!nb_tr_sent[d]) begin
                        fail($sformatf("epoch retired before neighbour %0d sent TABLES_READY", d));
                    end
                    if (mark_known[d] && out_mark[d] != {new_par[0], new_par[0]}) begin
                        fail($sformatf("epoch retired while output %0d markers are %b", d, out_mark[d]));
                    end
                    if (nb_mark[d] != {new_par[0], new_par[0]}) begin
                        fail($sformatf("epoch retired before input %0d delivered its markers", d));
                    end
                end
            end
            epoch_num = rec_epoch;
            cur_par = rec_epoch & 1;
            tbl_valid[1 - cur_par] = 0;
            chg_pending = 0;
            rec_active = 0;
            for (int d = 0; d < 4; d++) begin
                old_void[d] = 0;
            end
            if (inj_unsure) begin
                inj_unsure = 0;
            end
            inj_par = cur_par;
            if (status[1:0] != 2'(1 << cur_par) || status[2] != cur_par[0] || status[15:8] != 8'(epoch_num)) begin
                fail($sformatf("STATUS %h after epoch %0d retired", status, epoch_num));
            end
        endtask

        task recompute(input int origin);
            release_recompute(origin);
            wait_retired(60000);
        endtask

        // Reset pins asynchronously, with the start delayed by offset_ns
        task pulse_reset(input bit fabric, input bit sideband, input real length_ns, input real offset_ns);
            #(offset_ns);
            if (fabric) begin
                vif.fabric_rst_n = 1'b0;
                bench_fabric_reset();
            end
            if (sideband) begin
                vif.sb_rst_n = 1'b0;
                bench_sb_reset();
            end
            hb_check_from = 64'h7fff_ffff_ffff;
            #(length_ns);
            if (fabric) begin
                vif.fabric_rst_n = 1'b1;
                fab_rst_rise_cyc = cyc;
                fab_rst_rise_sb = sb_cyc;
            end
            if (sideband) begin
                vif.sb_rst_n = 1'b1;
                sb_rst_rise_sb = sb_cyc;
            end
            hb_check_from = sb_cyc + 2 * hb_period + 40;
        endtask

        task program_tile(input logic [24:0] turn0, input logic [24:0] turn1);
            ahb_write(R_NODE_ID, node_id_cfg);
            ahb_write(R_DEST_COUNT, dest_count_cfg);
            ahb_write(R_ROUNDS, rounds_cfg);
            ahb_write(R_HB_PERIOD, hb_period_cfg);
            ahb_write(R_HB_MISS_LIMIT, hb_miss_cfg);
            ahb_write(R_RETRAIN_LIMIT, 4);
            ahb_write(R_RETRAIN_WINDOW, 4096);
            ahb_write(R_TRAIN_TIMEOUT, 1024);
            ahb_write(R_TURN0, turn0);
            ahb_write(R_TURN1, turn1);
            ahb_write(R_IRQ_ENABLE, 7);
            hb_gap = hb_period / 4 < 2 ? 2 : hb_period / 4;
        endtask

        task bring_up(input logic [3:0] links);
            logic [31:0] s;
            ahb_write(R_CMD, {24'h0, links, 4'h0});
            wait_links(links, UP, 20000);
            read_status();
            if (status[6:4] != 3'd1) begin
                fail($sformatf("engine not in WAIT after links came up, STATUS %h", status));
            end
            ahb_read(R_IRQ_STATUS, s);
            if (!s[0]) begin
                fail($sformatf("IRQ_STATUS.recompute not set after links came up: %h", s));
            end
            ahb_write(R_IRQ_STATUS, 32'h1);
            recompute(-1);
        endtask

        task wait_local_up();
            int t;
            t = 0;
            while (!vif.local_out_up) begin
                wait_cycles(10);
                t += 10;
                if (t > 5000) begin
                    fail("local_out_up did not rise");
                    break;
                end
            end
        endtask

        task start_tile(input logic [24:0] turn0, input logic [24:0] turn1);
            program_tile(turn0, turn1);
            bring_up(4'hF);
            wait_local_up();
        endtask

        task drain(input int limit, input bit strict);
            int t;
            for (int d = 0; d < 5; d++) begin
                rx_hold[d] = 0;
                rx_hold_vc[d][0] = 0;
                rx_hold_vc[d][1] = 0;
                rx_rate[d] = 100;
            end
            t = 0;
            forever begin
                bit busy;
                busy = 0;
                for (int d = 0; d < 5; d++) begin
                    if (queued(d) > 0 && (d == LOCAL ? ni_both_up : (nb_state[d] == UP && !nb_dead[d]))) begin
                        busy = 1;
                    end
                    for (int v = 0; v < NV; v++) begin
                        if (rx_occ[d][v] > 0 || rx_owed[d][v] > 0) begin
                            busy = 1;
                        end
                    end
                end

                // Flits still buffered in the tile keep an output busy
                if (cyc < last_flit_out + 100) begin
                    busy = 1;
                end
                if (!busy) begin
                    break;
                end
                wait_cycles(20);
                t += 20;
                if (t > limit) begin
                    if (strict) begin
                        fail("traffic did not drain");
                    end
                    break;
                end
            end
            wait_cycles(200);
        endtask

        // Every packet sent since the last checkpoint has its outcome; counters match
        task checkpoint(input string what);
            int poisoned_seen;
            int crc_seen [4];
            int discards;
            int truncated;
            int delivered;
            logic [31:0] r;
            discards = 0;
            truncated = 0;
            delivered = 0;
            poisoned_seen = exp_poisoned;
            for (int d = 0; d < 4; d++) begin
                crc_seen[d] = exp_crc[d];
            end
            for (int id = settled_upto; id < n_pkts; id++) begin
                logic [5:0] m;
                if (p_sent[id] == 0 && !p_lossy[id]) begin
                    continue;
                end
                if (p_settled[id]) begin
                    continue;
                end
                m = p_mask[id][0] | p_mask[id][1];
                p_settled[id] = 1;
                // The tile may count the rest of a packet lost on the link as a discard
                if (p_link_lost[id]) begin
                    truncated++;
                    continue;
                end
                if (p_ignored[id] && !p_lossy[id]) begin
                    discards++;
                    continue;
                end
                if (p_either[id] && !p_lossy[id] && p_dlv[id] == 0) begin
                    discards++;
                    continue;
                end
                if (p_lossy[id] || p_lost_in[id]) begin
                    continue;
                end
                if (p_closed[id]) begin
                    delivered++;
                end else if (p_dlv[id] > 0) begin
                    if (!p_trunc_ok[id]) begin
                        fail($sformatf("%0s: packet %0d stopped after %0d of %0d flits on output %0d",
                                       what, id, p_dlv[id], p_len[id], p_out[id]));
                    end
                    if (p_cut_count[id]) begin
                        discards++;
                    end else begin
                        truncated++;
                    end
                end else if (m[5]) begin
                    // A packet that an output leaving UP had granted is dropped whole. Whether it
                    // counts as a discard is not given, so it only widens the allowed range.
                    if (p_blip[id] > 0) begin
                        truncated++;
                    end else begin
                        discards++;
                    end
                    if (p_blip[id] > 0) begin
                        blip_lost[p_blip[id] % 1024]++;
                        if (blip_lost[p_blip[id] % 1024] > NV) begin
                            fail($sformatf("%0s: packet %0d from %0d to %0d lost, more than %0d packets dropped by one retrain",
                                           what, id, p_src[id], p_dest[id], NV));
                        end
                    end
                end else begin
                    fail($sformatf("%0s: packet %0d from %0d VC %0d to %0d lost (expected outputs %b)",
                                   what, id, p_src[id], p_vc[id], p_dest[id], m));
                end
            end
            while (settled_upto < n_pkts && p_settled[settled_upto]) begin
                settled_upto++;
            end
            for (int d = 0; d < 5; d++) begin
                for (int v = 0; v < NV; v++) begin
                    for (int o = 0; o < 5; o++) begin
                        q_clear(FLOWQ + ((d) * 2 + (v)) * 5 + (o));
                    end
                end
            end

            // Counters
            if (!counters_loose) begin
                ahb_read(R_DISCARDS, r);
                if (r[15:0] < discards || r[15:0] > discards + truncated || r[31:16] != 0) begin
                    fail($sformatf("%0s: DISCARDS %0d, expected %0d (plus up to %0d cut packets)",
                                   what, r, discards, truncated));
                end
                ahb_read(R_POISONED, r);
                if (r != exp_poisoned) begin
                    fail($sformatf("%0s: POISONED %0d, expected %0d", what, r, exp_poisoned));
                end
                ahb_read(R_CRC_ERRORS, r);
                for (int d = 0; d < 4; d++) begin
                    if (r[8*d +: 8] != exp_crc[d]) begin
                        fail($sformatf("%0s: CRC_ERRORS of link %0d is %0d, expected %0d", what, d, r[8*d +: 8], exp_crc[d]));
                    end
                end
                ahb_read(R_RETRAINS, r);
                for (int d = 0; d < 4; d++) begin
                    if (r[8*d +: 8] != exp_retrain[d]) begin
                        fail($sformatf("%0s: RETRAINS of link %0d is %0d, expected %0d", what, d, r[8*d +: 8], exp_retrain[d]));
                    end
                end
                if (!proto_loose) begin
                    ahb_read(R_PROTOCOL, r);
                    if (r != exp_proto) begin
                        fail($sformatf("%0s: PROTOCOL_ERRORS %0d, expected %0d", what, r, exp_proto));
                    end
                end
            end
            ahb_write(R_DISCARDS, 0);
            ahb_write(R_POISONED, 0);
            ahb_write(R_CRC_ERRORS, 0);
            ahb_write(R_RETRAINS, 0);
            ahb_write(R_PROTOCOL, 0);

            // Credits are back once everything has drained
            for (int d = 0; d < 5; d++) begin
                bit up;
                up = d == LOCAL ? ni_both_up : (nb_state[d] == UP && !nb_dead[d]);
                if (up && queued(d) == 0) begin
                    for (int v = 0; v < NV; v++) begin
                        if (tx_cred[d][v] != DEPTH) begin
                            fail($sformatf("%0s: input %0d VC %0d holds %0d credits after draining",
                                           what, d, v, tx_cred[d][v]));
                        end
                    end
                end
            end
            $display("[%0s] %0s: %0d delivered, %0d discarded, %0d cut, %0d poisoned, CRC errors %0d/%0d/%0d/%0d, %0d packets so far",
                     test_name, what, delivered, discards, truncated, poisoned_seen, crc_seen[0], crc_seen[1], crc_seen[2],
                     crc_seen[3], n_pkts);
        endtask

        task send_many(input int src, input int out, input int count, input int len_min, input int len_max);
            for (int k = 0; k < count; k++) begin
                void'(new_packet(src, $urandom_range(NV - 1), dest_towards(out), $urandom_range(len_max, len_min)));
            end
        endtask

        task test_workload();
            int src [5];
            int out [5];
            real tbps;
            start_tile(TURN_XY, TURN_XY);
            src = '{0, 2, 4, 1, 3};
            out = '{2, 4, 0, 3, 1};
            for (int k = 0; k < 5; k++) begin
                for (int v = 0; v < NV; v++) begin
                    for (int n = 0; n < 260; n++) begin
                        void'(new_packet(src[k], v, dest_towards(out[k]), 8));
                    end
                end
            end
            win_start = cyc + 400;
            win_end = win_start + 3000;
            win_bits = 0;
            wait_cycles(3500);
            tbps = real'(win_bits) / (real'(win_end - win_start) * period_ns * 1000.0);
            $display("FIGURE payload_tbps %0.4f", tbps);
            drain(20000, 1);
            checkpoint("permutation");

            // Uniform random, for information
            for (int k = 0; k < 5; k++) begin
                for (int n = 0; n < 150; n++) begin
                    int dst;
                    dst = random_dest(k);
                    void'(new_packet(k, $urandom_range(NV - 1), dst, 8));
                end
            end
            win_start = cyc + 200;
            win_end = win_start + 1500;
            win_bits = 0;
            wait_cycles(1700);
            $display("uniform random payload %0.4f Tb/s (information)",
                     real'(win_bits) / (real'(win_end - win_start) * period_ns * 1000.0));
            drain(30000, 1);
            checkpoint("uniform random");
        endtask

        task test_latency();
            int worst;
            int srcs [6];
            int outs [6];
            start_tile(TURN_XY, TURN_XY);
            srcs = '{3, 1, 0, 2, 4, 4};
            outs = '{1, 3, 2, 4, 0, 3};
            worst = 0;
            for (int k = 0; k < 6; k++) begin
                int lat;
                wait_cycles(100);
                lat_seen = 0;
                lat_probe = new_packet(srcs[k], k % NV, dest_towards(outs[k]), 1 + k);
                wait_cycles(60);

                // The head is driven after edge lat_sent and sampled back at edge lat_seen, so the
                // tile's edges 1 to 7 are lat_sent + 1 to lat_seen - 1
                lat = int'(lat_seen - lat_sent) - 1;
                $display("head latency from %0d to %0d: %0d cycles", srcs[k], outs[k], lat);
                if (lat_seen == 0) begin
                    fail("latency probe not delivered");
                end else begin
                    if (lat != 7) begin
                        fail($sformatf("head latency from %0d to %0d is %0d cycles, expected 7", srcs[k], outs[k], lat));
                    end
                    if (lat > worst) begin
                        worst = lat;
                    end
                end
            end
            lat_probe = -1;
            $display("FIGURE head_latency_cycles %0d", worst);
            drain(5000, 1);
            checkpoint("latency");
        endtask

        task test_queued();
            int outs [4];
            start_tile(TURN_XY, TURN_ADAPTIVE);

            // Output E blocked, one VC of each input queues packets to several outputs
            for (int src = 0; src < 5; src++) begin
                for (int v = 0; v < NV; v++) begin
                    rx_hold[1] = 1;
                    for (int k = 0; k < 6; k++) begin
                        int dst;
                        dst = random_dest(src);
                        void'(new_packet(src, v, dst, 1 + $urandom_range(5)));
                    end
                end
            end
            rx_hold[1] = 1;
            wait_cycles(400);
            rx_hold[1] = 0;
            drain(20000, 1);
            checkpoint("queued behind a blocked output");

            // Diagonal destinations have two allowed outputs; the pointer alternates
            for (int src = 0; src < 5; src++) begin
                tx_rate[src] = 30;
                for (int k = 0; k < 30; k++) begin
                    void'(new_packet(src, $urandom_range(NV - 1), random_dest(src), 1 + $urandom_range(3)));
                end
            end
            drain(20000, 1);
            for (int src = 0; src < 5; src++) begin
                tx_rate[src] = 100;
            end
            checkpoint("adaptive routes");

            // Round robin: with all four other inputs, then every pair and two groups of three saturating
            // one output, each input is granted once in every turn of the requesting inputs
            for (int o = 0; o < 5; o++) begin
                int dest;
                int t;
                int members [4];
                int k;
                logic [3:0] groups [8];
                groups = '{4'b1111, 4'b0011, 4'b1100, 4'b0101, 4'b1010, 4'b1001, 4'b0110, 4'b1011};
                dest = o == LOCAL ? node_id : mesh_next(node_id, o);
                k = 0;
                for (int src = 0; src < 5; src++) begin
                    if (src != o) begin
                        members[k] = src;
                        k++;
                    end
                end
                for (int group = 0; group < 8; group++) begin
                    for (int src = 0; src < 5; src++) begin
                        fair_in[src] = 0;
                    end
                    for (int m = 0; m < 4; m++) begin
                        fair_in[members[m]] = groups[group][m];
                    end
                    for (int n = 0; n < 250; n++) begin
                        for (int src = 0; src < 5; src++) begin
                            if (fair_in[src]) begin
                                void'(new_packet(src, n % NV, dest, 1));
                            end
                        end
                    end
                    wait_cycles(100);
                    fair_out = o;
                    fair_count = 0;
                    for (int src = 0; src < 5; src++) begin
                        fair_last[src] = -1;
                    end
                    t = 0;
                    while (fair_out >= 0 && t < 200) begin
                        wait_cycles(10);
                        t += 10;
                    end
                    fair_out = -1;
                    if (fair_count < 100) begin
                        fail($sformatf("output %0d carried only %0d flits while its inputs were saturated", o, fair_count));
                    end
                    drain(20000, 1);
                end
            end
            checkpoint("round robin");

            // The same at an output that drains slowly, so that a grant is often followed by a cycle with
            // no request, across which the order holds
            begin
                int t;
                for (int src = 0; src < 5; src++) begin
                    fair_in[src] = src != 2;
                end
                for (int n = 0; n < 120; n++) begin
                    for (int src = 0; src < 5; src++) begin
                        if (fair_in[src]) begin
                            void'(new_packet(src, n % NV, mesh_next(node_id, 2), 1));
                        end
                    end
                end
                rx_rate[2] = 25;
                wait_cycles(100);
                fair_out = 2;
                fair_count = 0;
                for (int src = 0; src < 5; src++) begin
                    fair_last[src] = -1;
                end
                t = 0;
                while (fair_out >= 0 && t < 2000) begin
                    wait_cycles(10);
                    t += 10;
                end
                fair_out = -1;
                if (fair_count < 60) begin
                    fail($sformatf("slow output 2 carried only %0d flits while its inputs were saturated", fair_count));
                end
                drain(20000, 1);
                checkpoint("round robin at a slow output");
            end

            // One VC of each input waits for a blocked output, the other VC flows on. The local output
            // is held with its VC 1 credits used up, so every mesh input has a tail waiting on VC 1.
            rx_hold[LOCAL] = 1;
            for (int n = 0; n < 12; n++) begin
                for (int src = 0; src < 4; src++) begin
                    void'(new_packet(src, 1, node_id, 1));
                end
            end
            for (int n = 0; n < 16; n++) begin
                for (int src = 0; src < 4; src++) begin
                    if (n < 8) begin
                        void'(new_packet(src, 0, mesh_next(node_id, opposite(src)), 6));
                    end
                    void'(new_packet(src, 1, (n % 2) != 0 ? node_id : mesh_next(node_id, opposite(src)), 1));
                end
            end
            wait_cycles(300);
            rx_hold[LOCAL] = 0;
            drain(20000, 1);
            checkpoint("one VC blocked");

            // Nothing reaches the rows above the tile, so heads from N and the NI for them are
            // discarded. A discard chooses no output and leaves the selection pointer where it was,
            // which the heads for the two-way destinations below the tile show.
            ahb_write(R_TURN0, TURN_NO_NORTH);
            recompute(-1);
            void'(new_packet(0, 0, mesh_next(node_id, 2), 1));
            for (int n = 0; n < 120; n++) begin
                int dest;
                case ($urandom_range(5))
                    0, 1: dest = $urandom_range(MESH_W - 1);
                    2:    dest = mesh_next(mesh_next(node_id, 2), 1);
                    3:    dest = mesh_next(mesh_next(node_id, 2), 3);
                    4:    dest = mesh_next(node_id, 2);
                    default: dest = mesh_next(node_id, 1);
                endcase
                void'(new_packet(0, $urandom_range(NV - 1), dest, 1 + $urandom_range(2)));
                void'(new_packet(LOCAL, n % NV, n % 3 == 0 ? dest_towards(2) : $urandom_range(MESH_W - 1), 1));
            end
            drain(20000, 1);
            checkpoint("discarded heads and the selection pointer");
        endtask

        task test_crc_errors();
            logic [31:0] r;
            int t;
            int codes [5];
            int links [5];
            start_tile(TURN_XY, TURN_XY);

            // With RETRAIN_LIMIT 2 and RETRAIN_WINDOW 1000, two retrains 700 cycles apart declare each
            // link DOWN, and two retrains 1200 cycles apart leave it UP
            ahb_write(R_RETRAIN_LIMIT, 2);
            ahb_write(R_RETRAIN_WINDOW, 1000);
            for (int d = 0; d < 4; d++) begin
                corrupt_req[d] = 5;
            end
            wait_cycles(700);
            wait_links(4'hF, UP, 400);
            for (int d = 0; d < 4; d++) begin
                nb_no_reply[d] = 1;
                output_dying(d);
                corrupt_req[d] = 5;
            end
            wait_links(4'hF, DOWN, 400);
            t = 0;
            while ((expect_req[0] || expect_req[1] || expect_req[2] || expect_req[3]) && t < 400) begin
                wait_cycles(4);
                t += 4;
            end
            for (int d = 0; d < 4; d++) begin
                expect_req[d] = 0;
                nb_no_reply[d] = 0;
                set_live(d, 0, 10);
                nb_leave(d, DOWN);
            end
            wait_irq(2000, "second retrain within the window");
            ahb_write(R_IRQ_STATUS, 32'h7);
            bring_up(4'hF);
            checkpoint("second retrain within the window");

            for (int k = 0; k < 2; k++) begin
                for (int d = 0; d < 4; d++) begin
                    corrupt_req[d] = 5;
                end
                wait_cycles(k == 0 ? 1200 : 400);
                wait_links(4'hF, UP, 400);
                for (int d = 0; d < 4; d++) begin
                    if (corrupt_req[d] != 0) begin
                        fail($sformatf("no bad word sent on link %0d", d));
                    end
                end
            end
            checkpoint("retrains further apart than the window");
            ahb_write(R_RETRAIN_LIMIT, 4);
            ahb_write(R_RETRAIN_WINDOW, 1500);

            // The last error is the first of a burst of six bad words, which counts once
            codes = '{1, 2, 3, 4, 5};
            links = '{0, 1, 2, 3, 0};
            for (int k = 0; k < 5; k++) begin
                corrupt_more[links[k]] = k == 4 ? 5 : 0;
                for (int src = 0; src < 5; src++) begin
                    for (int n = 0; n < 12; n++) begin
                        void'(new_packet(src, $urandom_range(NV - 1), random_dest(src), 2 + $urandom_range(6)));
                    end
                end
                wait_cycles(60 + $urandom_range(40));
                corrupt_req[links[k]] = codes[k];
                wait_cycles(400);
                if (nb_state[links[k]] != UP) begin
                    fail($sformatf("link %0d did not come back after a CRC error", links[k]));
                end
                drain(20000, 1);
                wait_cycles(1800);
            end
            checkpoint("CRC errors");

            // The fourth retrain within the window declares the link DOWN
            for (int k = 0; k < 4; k++) begin
                if (k < 3) begin
                    for (int n = 0; n < 4; n++) begin
                        void'(new_packet(2, $urandom_range(NV - 1), random_dest(2), 3));
                    end
                end
                wait_cycles(20);
                if (k == 3) begin
                    drain(3000, 1);
                    tx_stop[2] = 1;
                    nb_no_reply[2] = 1;
                end
                corrupt_req[2] = 1;
                wait_cycles(k == 3 ? 10 : 260);
                if (k < 3) begin
                    read_status();
                    if (link_state(2) != UP) begin
                        fail($sformatf("link S left UP after %0d retrains in the window", k + 1));
                    end
                end
            end
            output_dying(2);
            wait_links(4'b0100, DOWN, 400);
            set_live(2, 0, 10);
            nb_leave(2, DOWN);
            expect_req[2] = 0;
            wait_cycles(300);
            ahb_read(R_CRC_ERRORS, r);
            if (r[23:16] != exp_crc[2]) begin
                fail($sformatf("CRC_ERRORS of link S is %0d, expected %0d", r[23:16], exp_crc[2]));
            end
            read_status();
            if (link_state(2) != DOWN) begin
                fail("link S did not stay DOWN");
            end
            if (status[6:4] != 3'd1) begin
                fail($sformatf("engine not in WAIT after link S went DOWN, STATUS %h", status));
            end
            check_irq("link DOWN");
            ahb_write(R_IRQ_STATUS, 32'h1);
            for (int src = 0; src < 5; src++) begin
                if (src != 2) begin
                    for (int n = 0; n < 10; n++) begin
                        void'(new_packet(src, $urandom_range(NV - 1), random_dest(src), 2));
                    end
                end
            end
            recompute(-1);
            drain(20000, 1);
            checkpoint("retrain limit");

            // A retrain asked by the neighbour. Its inverted words make the tile ask as well.
            for (int n = 0; n < 20; n++) begin
                void'(new_packet(3, $urandom_range(NV - 1), random_dest(3), 4));
            end
            send_many(1, 3, 12, 2, 6);
            wait_cycles(50);
            exp_retrain[3]++;
            nb_request(3, 1'b0, 1'b1);
            wait_links(4'b1000, UP, 3000);
            if (!crossed[3]) begin
                fail("the tile did not ask for a retrain on the neighbour's inverted words");
            end
            drain(20000, 1);
            checkpoint("retrain asked by the neighbour");

            // Heads that reach the tile while it retrains are counted
            heads_in_training(3);

            // Crossing requests: the neighbour asks in the cycle of its first failing word, so both
            // ends send TRAIN_REQ and reply TRAIN_ACK. The tile goes UP on the neighbour's TRAIN_ACK
            // and replies TRAIN_DONE while the neighbour's own TRAIN_DONE is held back.
            begin
                longint asked;
                int     dones;
                bit     held;
                dones = done_seen[3];
                done_delay[3] = 80;
                exp_retrain[3]++;
                asked = cyc;
                nb_request(3, 1'b0, 1'b1);
                t = 0;
                while (!(crossed[3] && nb_state[3] == UP) && t < 3000) begin
                    wait_cycles(2);
                    t += 2;
                end
                if (!crossed[3] || nb_state[3] != UP) begin
                    fail("no crossing retrain on link W");
                end
                t = 0;
                while (done_seen[3] == dones && done_pend[3] && t < 3000) begin
                    wait_cycles(2);
                    t += 2;
                end
                held = done_pend[3];
                read_status();
                if (done_seen[3] == dones) begin
                    fail("no TRAIN_DONE from the tile after the neighbour's TRAIN_ACK in a crossing retrain");
                end
                if (held && link_state(3) != UP) begin
                    fail($sformatf("link W not UP on the neighbour's TRAIN_ACK in a crossing retrain, STATUS %h", status));
                end
                if (held && cyc - asked > 1024) begin
                    fail($sformatf("link W came UP %0d cycles after the crossing retrain began, TRAIN_TIMEOUT is 1024",
                                   cyc - asked));
                end
                t = 0;
                while (done_pend[3] && t < 3000) begin
                    wait_cycles(10);
                    t += 10;
                end
                wait_cycles(200);
                for (int v = 0; v < NV; v++) begin
                    if (tx_cred[3][v] != DEPTH) begin
                        fail($sformatf("%0d credits of VC %0d came back after the crossing retrain", tx_cred[3][v], v));
                    end
                end
                expect_reg(R_PROTOCOL, 0, "crossing retrain");
                done_delay[3] = 0;
                send_many(3, 1, 10, 1, 5);
                send_many(1, 3, 10, 1, 5);
                drain(20000, 1);
            end
            checkpoint("crossing retrain");

            // Input W's VC 1 is full with an open packet when its link retrains
            for (int k = 0; k < 3; k++) begin
                open_packet_down(3, 1, k);
            end

            // The neighbour misses the tile's TRAIN_REQ and asks itself. TRAIN_DONE comes late, so
            // the tile stays ACKED for a while: it must send flits on the credits it takes, return
            // none, and ignore words with a bad CRC.
            for (int n = 0; n < 20; n++) begin
                void'(new_packet(3, $urandom_range(NV - 1), random_dest(3), 4));
            end
            send_many(1, 3, 12, 2, 6);
            wait_cycles(50);
            nb_no_reply[3] = 1;
            corrupt_req[3] = 1;
            t = 0;
            while ((corrupt_req[3] != 0 || expect_req[3]) && t < 2000) begin
                wait_cycles(4);
                t += 4;
            end
            send_many(1, 3, 8, 2, 6);
            send_many(4, 3, 8, 2, 6);
            wait_cycles(20);
            nb_no_reply[3] = 0;
            done_delay[3] = 60;
            acked_corrupt[3] = 2;
            nb_request(3, 1'b0, 1'b1);
            t = 0;
            while (!tile_acked[3] && t < 2000) begin
                wait_cycles(2);
                t += 2;
            end
            wait_cycles(20);
            read_status();
            if (tile_acked[3] && link_state(3) != TRAIN) begin
                fail($sformatf("STATUS shows link W in state %0d while it is ACKED", link_state(3)));
            end
            t = 0;
            while ((nb_state[3] != UP || tile_acked[3]) && t < 3000) begin
                wait_cycles(10);
                t += 10;
            end
            if (nb_state[3] != UP || tile_acked[3]) begin
                fail("link W did not come back after its neighbour asked for a retrain");
            end
            if (acked_flits[3] == 0) begin
                fail("no flit on output W while its link was ACKED");
            end
            if (acked_corrupt[3] != 0) begin
                fail("bad words for the ACKED link were not sent");
            end
            done_delay[3] = 0;
            wait_links(4'b1000, UP, 200);
            drain(20000, 1);
            checkpoint("retrain answered by the neighbour's own TRAIN_REQ");

            // A neighbour whose words stay valid while it asks: the tile retrains on the TRAIN_REQ alone
            for (int n = 0; n < 20; n++) begin
                void'(new_packet(0, $urandom_range(NV - 1), random_dest(0), 4));
            end
            send_many(3, 0, 12, 2, 6);
            wait_cycles(50);
            nb_quiet[0] = 1;
            exp_retrain[0]++;
            done_delay[0] = 20;
            nb_request(0, 1'b0, 1'b1);
            wait_links(4'b0001, UP, 3000);
            if (crossed[0]) begin
                fail("the tile asked for a retrain although the neighbour's words stayed valid");
            end
            done_delay[0] = 0;
            drain(20000, 1);
            checkpoint("TRAIN_REQ on an UP link");

            // The RETRAIN_LIMIT-th retrain within the window, asked by TRAIN_REQ, declares the link DOWN
            ahb_write(R_RETRAIN_LIMIT, 2);
            wait_cycles(1600);
            exp_retrain[0]++;
            nb_request(0, 1'b0, 1'b1);
            wait_links(4'b0001, UP, 3000);
            output_dying(0);
            exp_retrain[0]++;
            nb_no_reply[0] = 1;
            nb_request(0, 1'b0, 1'b0);
            tile_words(0, WORD_BAD, -1);
            wait_irq(3000, "retrain limit by TRAIN_REQ");
            wait_links(4'b0001, DOWN, 400);
            blip_hi[0] = cyc;
            set_live(0, 0, 10);
            nb_leave(0, DOWN);
            nb_no_reply[0] = 0;
            nb_quiet[0] = 0;
            ahb_write(R_RETRAIN_LIMIT, 4);
            ahb_write(R_IRQ_STATUS, 32'h7);
            recompute(-1);
            drain(20000, 1);
            checkpoint("retrain limit by TRAIN_REQ");

            // Bad words inside packets, and on an output with a packet in progress
            cut_after_grant(4, 1);
            cut_after_grant(2, 0);
            cut_after_grant(1, -1);
            crc_error_in_packet(0, 4, 1, 0);
            crc_error_in_packet(0, 3, 0, 0);
            crc_error_in_packet(1, 3, 0, 2);

            // Retrains of link W that a TRAIN_ACK sent ahead of the bad word ends within a few cycles.
            // Where the TRAIN_ACK lands within a cycle depends on the phase of the two clocks, so each
            // offset is tried three times.
            begin
                int drop;
                int shortest;
                ahb_write(R_RETRAIN_LIMIT, 15);
                shortest = 1000;
                for (int k = 0; k < 12; k++) begin
                    early_ack_retrain(2 + k % 4, 24, drop);
                    if (drop < shortest) begin
                        shortest = drop;
                    end
                end
                if (shortest > 2) begin
                    fail($sformatf("no retrain of link W shorter than 3 cycles, shortest %0d", shortest));
                end
                ahb_write(R_RETRAIN_LIMIT, 4);
            end
        endtask

        // Input E sends a packet for W, and the neighbour on W then offers a TRAIN_ACK and sends a bad
        // word offset cycles later. The tile goes UP on the TRAIN_ACK soon after the error, so output W
        // leaves UP for drop words only. The packet leaves whole, or stops at the drop and is counted
        // once in DISCARDS, and none of its flits follows the drop. A TRAIN_ACK that comes before the
        // error is ignored by the tile, and the neighbour sends another on its TRAIN_REQ.
        task early_ack_retrain(input int offset, input int len, output int drop);
            int          id;
            int          t;
            int          dones;
            longint      error_before;
            logic [31:0] r;
            wait_cycles(300);
            tx_stop[3] = 1;
            id = new_packet(1, 0, dest_towards(3), len);
            p_cut_count[id] = 1;
            t = 0;
            while (p_sent[id] == 0 && t < 500) begin
                wait_cycles(1);
                t++;
            end

            // Early TRAIN_ACK, then the bad word
            error_before = lost_cyc[3];
            dones = done_seen[3];
            early_down[3] = -1;
            early_up[3] = -1;
            early_ack[3] = 1;
            early_watch[3] = 1;
            credit_budget[3] = 0;
            early_offset[3] = offset;
            q_push(SBQ + 3, {M_TRAIN_ACK, 11'h000, 1'b0});
            t = 0;
            while ((early_up[3] < 0 || cyc < early_up[3] + 8) && t < 2000) begin
                wait_cycles(1);
                t++;
            end
            if (lost_cyc[3] == error_before) begin
                fail($sformatf("bench: no bad word on link W after the early TRAIN_ACK, offset %0d", offset));
            end
            if (early_down[3] < 0 || early_up[3] < 0) begin
                fail($sformatf("output W did not leave UP and return after a bad word behind an early TRAIN_ACK, offset %0d",
                               offset));
                drop = 1000;
            end else begin
                drop = early_up[3] - early_down[3];
            end

            // Both ends start again from empty credit counts
            early_watch[3] = 0;
            tile_words(3, WORD_GOOD, 0);
            for (int v = 0; v < NV; v++) begin
                tile_cred[3][v] = 0;
                rx_owed[3][v] = DEPTH - rx_occ[3][v];
            end
            credit_budget[3] = -1;
            in_lost[3] = 0;
            mark_known[3] = 0;
            tx_stop[3] = 0;
            t = 0;
            while (done_seen[3] == dones && t < 600) begin
                wait_cycles(2);
                t += 2;
            end
            if (done_seen[3] == dones) begin
                fail("no TRAIN_DONE from the tile after its retrain ended by an early TRAIN_ACK");
            end
            wait_cycles(100);
            early_ack[3] = 0;
            drain(20000, 1);

            read_status();
            if (link_state(3) != UP) begin
                fail($sformatf("link W not UP after a retrain ended by an early TRAIN_ACK, STATUS %h", status));
            end
            if (p_dlv[id] > 0 && p_t_last[id] >= early_down[3]) begin
                fail($sformatf("packet %0d had a flit on W at %0d, after output W left UP at %0d",
                               id, p_t_last[id], early_down[3]));
            end
            ahb_read(R_DISCARDS, r);
            if (r != ((p_closed[id] && p_dlv[id] == len) ? 0 : 1)) begin
                fail($sformatf("DISCARDS %0d after output W left UP for %0d cycles with packet %0d in progress (%0d of %0d flits left on W), expected %0d",
                               r, drop, id, p_dlv[id], len, (p_closed[id] && p_dlv[id] == len) ? 0 : 1));
            end
            $display("[%0s] bad word %0d cycles after the early TRAIN_ACK: output W left UP for %0d cycles, %0d of %0d flits of packet %0d left",
                     test_name, offset, drop, p_dlv[id], len, id);
            checkpoint($sformatf("output W leaves UP for %0d cycles with a packet in progress", drop));
        endtask

        // Input W receives a packet for E on VC vc with a CRC error in flit bad, and the neighbour sends
        // the rest of it at full rate with heads single-flit packets behind. From the bad word on, the
        // input takes nothing until the link has retrained. A packet whose head was in the bad word
        // vanishes whole, a cut one leaves with a poisoned tail, and every head behind the bad word is
        // a discard. The retrain returns every slot as a credit, and a packet sent after it leaves whole.
        task crc_error_in_packet(input int vc, input int len, input int bad, input int heads);
            int          first;
            int          after;
            int          t;
            longint      head_at;
            logic [31:0] r;
            wait_cycles(1600);
            keep_sending[3] = 1;
            tx_pause_until[3] = cyc + 10;
            head_at = cyc + 11;
            first = new_packet(3, vc, dest_towards(1), len);
            for (int n = 0; n < heads; n++) begin
                void'(new_packet(3, vc, dest_towards(1), 1));
            end
            corrupt_at[3] = head_at + bad;
            t = 0;
            while ((corrupt_at[3] >= 0 || corrupt_req[3] != 0 || expect_req[3]) && t < 2000) begin
                wait_cycles(2);
                t += 2;
            end
            keep_sending[3] = 0;
            wait_links(4'b1000, UP, 3000);
            wait_cycles(100);
            if (p_t_head[first] != head_at || lost_cyc[3] != head_at + bad) begin
                fail($sformatf("bench: head of packet %0d at %0d and bad word at %0d, planned %0d and %0d",
                               first, p_t_head[first], lost_cyc[3], head_at, head_at + bad));
            end
            if (tx_cred[3][vc] != DEPTH) begin
                fail($sformatf("input W VC %0d returned %0d credits after the retrain on a CRC error in flit %0d of a %0d-flit packet, expected %0d",
                               vc, tx_cred[3][vc], bad, len, DEPTH));
            end
            after = new_packet(3, vc, dest_towards(1), 2);
            drain(20000, 1);

            if (bad == 0 && p_dlv[first] != 0) begin
                fail($sformatf("%0d flits of packet %0d left on E although its head was in the word with a CRC error",
                               p_dlv[first], first));
            end
            if (bad > 0 && (p_dlv[first] != bad || !p_closed[first])) begin
                fail($sformatf("packet %0d left on E with %0d of %0d flits (closed %0d), expected its first %0d and a poisoned tail",
                               first, p_dlv[first], len, p_closed[first], bad));
            end
            for (int id = first + 1; id <= first + heads; id++) begin
                if (p_dlv[id] != 0) begin
                    fail($sformatf("packet %0d, whose head followed a CRC error on W, left on E", id));
                end
            end
            if (!p_closed[after] || p_dlv[after] != 2) begin
                fail($sformatf("packet %0d sent on W after the retrain left with %0d of 2 flits", after, p_dlv[after]));
            end
            ahb_read(R_DISCARDS, r);
            if (r != heads) begin
                fail($sformatf("DISCARDS %0d after %0d heads followed a CRC error on W, expected %0d", r, heads, heads));
            end
            ahb_read(R_POISONED, r);
            if (r != (bad > 0 ? 1 : 0)) begin
                fail($sformatf("POISONED %0d after a CRC error in flit %0d of a %0d-flit packet, expected %0d",
                               r, bad, len, bad > 0 ? 1 : 0));
            end
            checkpoint($sformatf("CRC error in flit %0d of a %0d-flit packet, %0d heads behind", bad, len, heads));
        endtask

        // A packet from W to E, with a bad word at input E offset cycles after the packet's head at input
        // W. Output E leaves UP while the packet is in progress on it, at the pins or still between
        // allocation and transmit, so the packet leaves whole or is counted once in DISCARDS.
        task cut_after_grant(input int len, input int offset);
            int          id;
            int          t;
            longint      head_at;
            logic [31:0] r;
            wait_cycles(1600);
            tx_pause_until[3] = cyc + 10;
            head_at = cyc + 11;
            id = new_packet(3, 0, dest_towards(1), len);
            p_cut_count[id] = 1;
            corrupt_at[1] = head_at + offset;
            t = 0;
            while ((corrupt_at[1] >= 0 || corrupt_req[1] != 0 || expect_req[1]) && t < 2000) begin
                wait_cycles(2);
                t += 2;
            end
            wait_links(4'b0010, UP, 3000);
            drain(20000, 1);
            if (p_t_head[id] != head_at || lost_cyc[1] != head_at + offset) begin
                fail($sformatf("bench: head of packet %0d at %0d and bad word on E at %0d, planned %0d and %0d",
                               id, p_t_head[id], lost_cyc[1], head_at, head_at + offset));
            end
            ahb_read(R_DISCARDS, r);
            if (r != ((p_closed[id] && p_dlv[id] == len) ? 0 : 1)) begin
                fail($sformatf("DISCARDS %0d after output E left UP with packet %0d in progress (%0d of %0d flits left on E), expected %0d",
                               r, id, p_dlv[id], len, (p_closed[id] && p_dlv[id] == len) ? 0 : 1));
            end
            checkpoint($sformatf("output E leaves UP %0d cycles after the head of a %0d-flit packet at W", offset, len));
        endtask

        // Heads that reach the tile while it retrains are counted. The neighbour holds link d UP for
        // eight words after a bad one and fills them with single-flit packets.
        task heads_in_training(input int d);
            int first;
            int lost;
            int either;
            int counted;
            int missing;
            int t;
            logic [31:0] r;
            first = n_pkts;
            keep_sending[d] = 1;
            for (int n = 0; n < 9; n++) begin
                void'(new_packet(d, n % NV, dest_towards(opposite(d)), 1));
            end
            corrupt_req[d] = 5;
            t = 0;
            while ((corrupt_req[d] != 0 || expect_req[d]) && t < 2000) begin
                wait_cycles(4);
                t += 4;
            end
            keep_sending[d] = 0;
            wait_links(4'(1 << d), UP, 3000);
            drain(20000, 1);
            lost = 0;
            either = 0;
            counted = 0;
            missing = 0;
            for (int id = first; id < first + 9; id++) begin
                if (p_either[id]) begin
                    either++;
                    if (p_dlv[id] == 0) begin
                        missing++;
                    end
                end else if (p_ignored[id]) begin
                    counted++;
                end else if (p_lost_in[id]) begin
                    lost++;
                end
            end
            ahb_read(R_DISCARDS, r);
            $display("[%0s] heads after a bad word on link %0d: %0d in it, %0d in the next 16 words (%0d not delivered), %0d later",
                     test_name, d, lost, either, missing, counted);
            if (lost + either + counted != 9) begin
                fail($sformatf("%0d of 9 packets sent around the bad word on link %0d", lost + either + counted, d));
            end
            if (r[15:0] != missing + counted) begin
                fail($sformatf("DISCARDS %0d after %0d heads reached link %0d in training", r[15:0], missing + counted, d));
            end
            checkpoint($sformatf("heads during a retrain of link %0d", d));
        endtask

        // Input d's VC v holds an open packet, full or with only its first ten flits, when its link
        // leaves UP (a CRC error, or the NI dropping local_in_up). The output ahead frees the slots
        // during the retrain (k = 0), as the link comes up (1) or later (2). The poisoned tail takes a
        // free slot, or the first slot that is read, and returns no credit. Every other slot comes
        // back as a credit.
        task open_packet_down(input int d, input int v, input int k, input bit partial = 0, input int down = 40);
            int id;
            int o;
            int t;
            int fill;
            o = d == LOCAL ? 0 : opposite(d);
            rx_hold_vc[o][v] = 1;
            for (int n = 0; n < DEPTH / 8; n++) begin
                void'(new_packet(d, v, dest_towards(o), 8));
            end
            id = new_packet(d, v, dest_towards(o), DEPTH + 8);
            fill = partial ? 10 : DEPTH;
            t = 0;
            while (p_sent[id] < fill && t < 3000) begin
                wait_cycles(1);
                t += 1;
            end
            tx_stop[d] = partial;
            if (p_sent[id] < fill || (!partial && tx_cred[d][v] != 0)) begin
                fail($sformatf("%0d flits of packet %0d entered input %0d, %0d expected", p_sent[id], id, d, fill));
            end
            wait_cycles(20);
            if (d == LOCAL) begin
                ni_up = 0;
                set_live(LOCAL, 0, 0);
                wait_cycles(down);
                if (k == 0) begin
                    rx_hold_vc[o][v] = 0;
                    wait_cycles(100);
                end
                ni_up = 1;
                set_live(LOCAL, 1, 6);
                if (k == 1) begin
                    wait_cycles(3);
                    rx_hold_vc[o][v] = 0;
                end
                wait_local_up();
            end else begin
                corrupt_req[d] = 5;
                t = 0;
                while ((corrupt_req[d] != 0 || expect_req[d]) && t < 2000) begin
                    wait_cycles(2);
                    t += 2;
                end
                if (k == 1) begin
                    t = 0;
                    while (!ack_moved[d] && nb_state[d] != UP && t < 2000) begin
                        wait_cycles(1);
                        t += 1;
                    end
                end
                if (k < 2) begin
                    rx_hold_vc[o][v] = 0;
                end
                wait_links(4'(1 << d), UP, 3000);
            end
            wait_cycles(200);
            rx_hold_vc[o][v] = 0;
            tx_stop[d] = 0;
            drain(20000, 1);
            checkpoint($sformatf("input %0d VC %0d %0s through a link failure, slots freed %0s", d, v,
                                 partial ? "with ten flits" : "full",
                                 k == 0 ? "while down" : k == 1 ? "at link up" : "after link up"));
        endtask

        task wait_irq(input int limit, input string what);
            int t;
            logic [31:0] s;
            t = 0;
            forever begin
                ahb_read(R_IRQ_STATUS, s);
                if (s[0]) begin
                    if (irq_enable[0] && vif.irq !== 1'b1) begin
                        fail($sformatf("IRQ_STATUS.recompute set for %0s but irq low", what));
                    end
                    break;
                end
                wait_cycles(10);
                t += 14;
                if (t > limit) begin
                    fail($sformatf("no recompute interrupt for %0s", what));
                    break;
                end
            end
        endtask

        task revive(input int d);
            nb_dead[d] = 0;
            nb_no_reply[d] = 0;
            nb_last_tx[d] = sb_cyc;
            ahb_write(R_CMD, 32'h10 << d);
            wait_links(4'(1 << d), UP, 10000);
        endtask

        task test_link_down();
            logic [31:0] s;
            longint      silent_at;
            longint      asked_at;
            int          elapsed;
            int          acks;
            int          t;
            hb_period_cfg = 16;
            hb_miss_cfg = 2;
            start_tile(TURN_XY, TURN_XY);
            ahb_write(R_TRAIN_TIMEOUT, 300);

            // Heartbeat loss on E in mid-packet
            for (int src = 0; src < 5; src++) begin
                for (int n = 0; n < 30; n++) begin
                    void'(new_packet(src, $urandom_range(NV - 1), random_dest(src), 6 + $urandom_range(6)));
                end
            end
            wait_cycles(150);
            silence(1);
            silent_at = sb_cyc;
            wait_irq(3000, "heartbeat loss");
            elapsed = int'(sb_cyc - silent_at);
            if (elapsed < hb_miss_cfg * hb_period_cfg - hb_gap - 4 || elapsed > (hb_miss_cfg + 1) * hb_period_cfg + 16) begin
                fail($sformatf("link declared DOWN %0d sideband cycles after the heartbeats stopped (HB_PERIOD %0d, HB_MISS_LIMIT %0d)",
                               elapsed, hb_period_cfg, hb_miss_cfg));
            end
            wait_links(4'b0010, DOWN, 100);
            set_live(1, 0, 10);
            nb_leave(1, DOWN);
            read_status();
            if (status[6:4] != 3'd1) begin
                fail($sformatf("engine not in WAIT after link E went DOWN, STATUS %h", status));
            end
            ahb_read(R_IRQ_STATUS, s);
            if (!s[0]) begin
                fail("IRQ_STATUS.recompute not set by link DOWN");
            end
            ahb_write(R_IRQ_STATUS, 32'h7);
            check_irq("after clearing");
            recompute(-1);
            drain(20000, 1);
            checkpoint("heartbeat loss");

            // The neighbour comes back
            revive(1);
            wait_irq(2000, "link up from DOWN");
            ahb_write(R_IRQ_STATUS, 32'h7);
            recompute(-1);
            send_many(3, 1, 20, 1, 5);
            send_many(4, 1, 20, 1, 5);
            drain(20000, 1);
            checkpoint("link back");

            // Heartbeat loss and gaps with HB_MISS_LIMIT 5. A miss count that steps down instead of up
            // reaches a limit of 2 at the same time as the right one, which is why the limit is raised here.
            begin
                int limit;
                int gap;
                bit gone;
                limit = 5;
                gap = (limit - 2) * hb_period_cfg;
                ahb_write(R_HB_MISS_LIMIT, limit);
                wait_cycles(100);

                silence(1);
                silent_at = sb_cyc;
                wait_irq(3000, "heartbeat loss with HB_MISS_LIMIT 5");
                elapsed = int'(sb_cyc - silent_at);
                if (elapsed < limit * hb_period_cfg - hb_gap - 4 || elapsed > (limit + 1) * hb_period_cfg + 16) begin
                    fail($sformatf("link declared DOWN %0d sideband cycles after the heartbeats stopped (HB_PERIOD %0d, HB_MISS_LIMIT %0d)",
                                   elapsed, hb_period_cfg, limit));
                end
                wait_links(4'b0010, DOWN, 100);
                set_live(1, 0, 10);
                nb_leave(1, DOWN);
                ahb_write(R_IRQ_STATUS, 32'h7);
                recompute(-1);
                drain(20000, 1);
                checkpoint("heartbeat loss with HB_MISS_LIMIT 5");

                revive(1);
                wait_irq(2000, "link up from DOWN with HB_MISS_LIMIT 5");
                ahb_write(R_IRQ_STATUS, 32'h7);
                recompute(-1);
                drain(20000, 1);
                ahb_write(R_IRQ_STATUS, 32'h7);

                // Two gaps of three periods, a few heartbeats apart. The neighbour holds its queue for
                // the gap and the heartbeat waiting in it moves when the hold ends.
                send_many(3, 1, 20, 1, 5);
                send_many(4, 1, 20, 1, 5);
                gone = 0;
                for (int k = 0; k < 2 && !gone; k++) begin
                    nb_hold_until[1] = sb_cyc + gap;
                    while (sb_cyc < nb_hold_until[1] + 2 * hb_period_cfg && !gone) begin
                        read_status();
                        if (link_state(1) != UP) begin
                            fail($sformatf("link E left UP in gap %0d of %0d sideband cycles (HB_PERIOD %0d, HB_MISS_LIMIT %0d), STATUS %h",
                                           k, gap, hb_period_cfg, limit, status));
                            gone = 1;
                        end
                    end
                    if (!gone && nb_last_tx[1] < nb_hold_until[1]) begin
                        fail($sformatf("the neighbour sent no message on E after gap %0d", k));
                    end
                end
                ahb_read(R_IRQ_STATUS, s);
                if (s[0]) begin
                    fail($sformatf("IRQ_STATUS.recompute set by heartbeat gaps below HB_MISS_LIMIT: %h", s));
                end
                drain(20000, 1);
                checkpoint("heartbeat gaps below HB_MISS_LIMIT");
                ahb_write(R_HB_MISS_LIMIT, hb_miss_cfg);
                wait_cycles(100);
            end

            // TRAIN_ACK with the fresh bit after a retrain declares the link DOWN
            tx_stop[1] = 1;
            nb_fresh_reply[1] = 1;
            send_many(3, 1, 6, 2, 6);
            wait_cycles(30);
            output_dying(1);
            corrupt_req[1] = 5;
            wait_irq(3000, "fresh TRAIN_ACK");
            wait_links(4'b0010, DOWN, 200);
            set_live(1, 0, 10);
            nb_leave(1, DOWN);
            nb_fresh_reply[1] = 0;
            tx_stop[1] = 0;
            ahb_write(R_IRQ_STATUS, 32'h7);
            recompute(-1);
            drain(20000, 1);
            checkpoint("fresh TRAIN_ACK");

            // On a DOWN link with no bring-up pending, TRAIN_REQ gets no answer and no count, because
            // the failing words of a link that went DOWN make the neighbour ask. TRAIN_ACK and
            // TRAIN_DONE are errors there.
            acks = ack_seen[1];
            protocol_step(1, {M_TRAIN_REQ, 12'h000}, 16'h0000, 0, "TRAIN_REQ on a DOWN link");
            protocol_step(1, {M_TRAIN_ACK, 12'h000}, 16'h0000, 1, "TRAIN_ACK on a DOWN link");
            protocol_step(1, {M_TRAIN_DONE, 12'h000}, 16'h0000, 1, "TRAIN_DONE on a DOWN link");
            wait_cycles(200);
            if (ack_seen[1] != acks) begin
                fail("TRAIN_REQ on a DOWN link answered without a pending bring-up");
            end
            read_status();
            if (link_state(1) != DOWN) begin
                fail($sformatf("training messages brought a DOWN link out of DOWN, STATUS %h", status));
            end
            ahb_write(R_PROTOCOL, 0);
            ahb_write(R_IRQ_STATUS, 32'h7);

            // A bring-up that gets no answer ends after TRAIN_TIMEOUT. A TRAIN_DONE in TRAIN is the
            // late answer of a crossing retrain, dropped without a count, and changes nothing.
            nb_no_reply[1] = 1;
            asked_at = cyc;
            ahb_write(R_CMD, 32'h20);
            wait_links(4'b0010, TRAIN, 200);
            protocol_step(1, {M_TRAIN_DONE, 12'h000}, 16'h0000, 0, "TRAIN_DONE on a link in TRAIN");
            read_status();
            if (link_state(1) != TRAIN) begin
                fail($sformatf("TRAIN_DONE moved a link out of TRAIN, STATUS %h", status));
            end
            wait_links(4'b0010, DOWN, 1000);
            elapsed = int'(cyc - asked_at);
            if (elapsed < 300 || elapsed > 300 + 150) begin
                fail($sformatf("link left TRAIN %0d cycles after the bring-up, TRAIN_TIMEOUT is 300", elapsed));
            end
            set_live(1, 0, 10);
            expect_req[1] = 0;
            nb_no_reply[1] = 0;
            ahb_write(R_PROTOCOL, 0);

            // The bring-up stays pending on the DOWN link, which answers the neighbour's TRAIN_REQ
            done_delay[1] = 20;
            nb_request(1, 1'b0, 1'b1);
            wait_links(4'b0010, UP, 2000);
            done_delay[1] = 0;
            wait_irq(2000, "link up after the timeout");
            ahb_write(R_IRQ_STATUS, 32'h7);
            recompute(-1);
            send_many(3, 1, 10, 1, 5);
            drain(20000, 1);
            checkpoint("link back after the timeout");

            // The neighbour answers a retrain with its own TRAIN_REQ and sends no TRAIN_DONE: ACKED
            // ends after TRAIN_TIMEOUT
            send_many(3, 1, 10, 2, 6);
            send_many(4, 1, 10, 2, 6);
            wait_cycles(40);
            nb_no_reply[1] = 1;
            corrupt_req[1] = 1;
            t = 0;
            while ((corrupt_req[1] != 0 || expect_req[1]) && t < 2000) begin
                wait_cycles(4);
                t += 4;
            end
            wait_cycles(20);
            nb_no_reply[1] = 0;
            output_dying(1);
            nb_no_done[1] = 1;
            nb_request(1, 1'b0, 1'b1);
            t = 0;
            while (!tile_acked[1] && t < 2000) begin
                wait_cycles(2);
                t += 2;
            end
            asked_at = cyc;
            tile_words(1, WORD_BAD, -1);
            wait_links(4'b0010, DOWN, 1000);
            elapsed = int'(cyc - asked_at);
            if (!tile_acked[1] || elapsed < 300 - 40 || elapsed > 300 + 150) begin
                fail($sformatf("link left ACKED %0d cycles after TRAIN_ACK, TRAIN_TIMEOUT is 300", elapsed));
            end
            blip_hi[1] = cyc;
            set_live(1, 0, 10);
            nb_leave(1, DOWN);
            nb_no_done[1] = 0;
            wait_irq(2000, "ACKED timeout");
            ahb_write(R_IRQ_STATUS, 32'h7);
            recompute(-1);
            drain(20000, 1);
            checkpoint("ACKED timeout");

            // A bring-up whose TRAIN_REQ the neighbour misses: the neighbour asks, the tile goes from
            // TRAIN to ACKED
            nb_no_reply[1] = 1;
            expect_req[1] = 1;
            ahb_write(R_CMD, 32'h20);
            wait_links(4'b0010, TRAIN, 200);
            t = 0;
            while (expect_req[1] && t < 2000) begin
                wait_cycles(4);
                t += 4;
            end
            nb_no_reply[1] = 0;
            done_delay[1] = 10;
            nb_request(1, 1'b0, 1'b1);
            wait_links(4'b0010, UP, 2000);
            done_delay[1] = 0;
            wait_irq(2000, "link up after the ACKED timeout");
            ahb_write(R_IRQ_STATUS, 32'h7);
            recompute(-1);
            send_many(3, 1, 10, 1, 5);
            drain(20000, 1);
            checkpoint("link back from TRAIN through ACKED");

            // A neighbour that was reset asks with the fresh bit; its inverted words make the tile ask too
            for (int n = 0; n < 20; n++) begin
                void'(new_packet(0, $urandom_range(NV - 1), random_dest(0), 6));
            end
            wait_cycles(40);
            output_dying(0);
            exp_retrain[0]++;
            nb_no_reply[0] = 1;
            nb_request(0, 1'b1, 1'b0);
            tile_words(0, WORD_BAD, -1);
            wait_irq(3000, "fresh TRAIN_REQ");
            wait_links(4'b0001, DOWN, 2000);
            t = 0;
            while (!crossed[0] && t < 400) begin
                wait_cycles(4);
                t += 4;
            end
            blip_hi[0] = cyc;
            set_live(0, 0, 10);
            nb_leave(0, DOWN);
            nb_no_reply[0] = 0;
            ahb_write(R_IRQ_STATUS, 32'h7);
            recompute(-1);
            drain(20000, 1);
            checkpoint("fresh retrain");

            // The same with the neighbour's words still valid: the tile goes DOWN on the TRAIN_REQ alone
            for (int n = 0; n < 20; n++) begin
                void'(new_packet(2, $urandom_range(NV - 1), random_dest(2), 6));
            end
            wait_cycles(40);
            output_dying(2);
            exp_retrain[2]++;
            nb_quiet[2] = 1;
            nb_no_reply[2] = 1;
            nb_request(2, 1'b1, 1'b0);
            tile_words(2, WORD_BAD, -1);
            wait_irq(3000, "fresh TRAIN_REQ with valid words");
            wait_links(4'b0100, DOWN, 2000);
            blip_hi[2] = cyc;
            set_live(2, 0, 10);
            nb_leave(2, DOWN);
            nb_no_reply[2] = 0;
            nb_quiet[2] = 0;
            ahb_write(R_IRQ_STATUS, 32'h7);
            recompute(-1);
            drain(20000, 1);
            checkpoint("fresh retrain with valid words");

            // A link that leaves ACKED frees the output VC of its packets in progress. The neighbour asks
            // for a retrain with valid words, returns one credit on each VC and no TRAIN_DONE, and falls
            // silent once the heads of a two-flit NI packet on VC 0 and a two-flit packet from E on VC 1
            // have left on W. Each is counted once in DISCARDS, and the NI packets queued behind for E
            // must still leave.
            begin
                int cut [2];
                ahb_write(R_TRAIN_TIMEOUT, 1024);
                nb_quiet[3] = 1;
                nb_no_done[3] = 1;
                credit_budget[3] = 2;
                exp_retrain[3]++;
                nb_request(3, 1'b0, 1'b1);
                t = 0;
                while (!tile_acked[3] && t < 2000) begin
                    wait_cycles(2);
                    t += 2;
                end
                if (!tile_acked[3]) begin
                    fail("link W did not reach ACKED");
                end
                cut[0] = new_packet(LOCAL, 0, dest_towards(3), 2);
                cut[1] = new_packet(1, 1, dest_towards(3), 2);
                for (int n = 0; n < 6; n++) begin
                    void'(new_packet(LOCAL, 0, dest_towards(1), 2));
                end
                t = 0;
                while ((p_dlv[cut[0]] == 0 || p_dlv[cut[1]] == 0) && t < 2000) begin
                    wait_cycles(1);
                    t += 1;
                end
                for (int k = 0; k < 2; k++) begin
                    if (p_dlv[cut[k]] != 1) begin
                        fail($sformatf("%0d flits of packet %0d left on W in ACKED with one credit on its VC",
                                       p_dlv[cut[k]], cut[k]));
                    end
                    p_cut_count[cut[k]] = 1;
                end
                silence(3);
                wait_irq(3000, "heartbeat loss in ACKED");
                wait_links(4'b1000, DOWN, 200);
                set_live(3, 0, 10);
                nb_leave(3, DOWN);
                nb_quiet[3] = 0;
                nb_no_done[3] = 0;
                credit_budget[3] = -1;
                drain(3000, 1);
                ahb_write(R_IRQ_STATUS, 32'h7);
                recompute(-1);
                send_many(4, 1, 10, 1, 5);
                drain(20000, 1);
            end
            checkpoint("heartbeat loss in ACKED");

            // Bring-ups of W that time out before the link was ever UP
            bring_up_timeout(0);
            bring_up_timeout(1);
        endtask

        // W is DOWN and its neighbour alive. A bring-up that gets no answer times out in TRAIN, or one
        // whose TRAIN_DONE never comes times out in ACKED. Either way the link goes DOWN, which
        // raises IRQ_STATUS.recompute and takes the engine to WAIT.
        task bring_up_timeout(input bit acked);
            logic [31:0] s;
            int          t;
            string       from;
            from = acked ? "ACKED" : "TRAIN";
            ahb_write(R_IRQ_STATUS, 32'h7);
            read_status();
            if (status[6:4] != 3'd0 || link_state(3) != DOWN) begin
                fail($sformatf("bench: engine not IDLE or link W not DOWN before its bring-up, STATUS %h", status));
            end
            nb_dead[3] = 0;
            nb_last_tx[3] = sb_cyc;
            nb_no_reply[3] = 1;
            expect_req[3] = 1;
            ahb_write(R_CMD, 32'h80);
            wait_links(4'b1000, TRAIN, 200);
            if (acked) begin
                t = 0;
                while (expect_req[3] && t < 2000) begin
                    wait_cycles(4);
                    t += 4;
                end
                nb_no_reply[3] = 0;
                nb_no_done[3] = 1;
                output_dying(3);
                nb_request(3, 1'b0, 1'b1);
                t = 0;
                while (!tile_acked[3] && t < 2000) begin
                    wait_cycles(2);
                    t += 2;
                end
                if (!tile_acked[3]) begin
                    fail("bench: link W did not reach ACKED after its bring-up");
                end
                tile_words(3, WORD_BAD, -1);
            end
            wait_links(4'b1000, DOWN, 3000);
            blip_hi[3] = cyc;
            set_live(3, 0, 10);
            if (acked) begin
                nb_leave(3, DOWN);
            end
            expect_req[3] = 0;
            nb_no_reply[3] = 0;
            nb_no_done[3] = 0;
            nb_dead[3] = 1;
            wait_cycles(60);
            ahb_read(R_IRQ_STATUS, s);
            if (!s[0]) begin
                fail($sformatf("IRQ_STATUS %h: recompute not set after link W went DOWN from %0s after a bring-up",
                               s, from));
            end
            read_status();
            if (status[6:4] != 3'd1) begin
                fail($sformatf("engine not in WAIT after link W went DOWN from %0s after a bring-up, STATUS %h",
                               from, status));
            end
            ahb_write(R_IRQ_STATUS, 32'h7);
            recompute(-1);
            small_traffic($sformatf("link W DOWN from %0s after a bring-up", from));
        endtask

        task test_epochs();
            logic [31:0] r;
            rounds_cfg = 2;
            start_tile(TURN_XY, TURN_XY);
            ahb_write(R_TURN0, TURN_YX);
            for (int d = 0; d < 4; d++) begin
                tr_delay[d] = 2;
            end
            tr_delay[2] = 80;
            nb_eager[1] = 1;
            nb_eager[3] = 1;
            nb_tr_early[3] = 1;
            nb_slow[0] = 6;

            // FAULT from N starts a recomputation, a second FAULT for the same epoch is dropped
            for (int src = 0; src < 5; src++) begin
                tx_rate[src] = 60;
                for (int n = 0; n < 120; n++) begin
                    void'(new_packet(src, $urandom_range(NV - 1), random_dest(src), 1 + $urandom_range(7)));
                end
            end
            wait_cycles(200);
            q_push(SBQ + (0), {M_FAULT, 4'h0, 8'(epoch_num + 1)});
            wait_irq(2000, "FAULT");
            q_push(SBQ + (2), {M_FAULT, 4'h0, 8'(epoch_num + 1)});
            wait_cycles(100);
            read_status();
            if (status[6:4] != 3'd1) begin
                fail($sformatf("engine not in WAIT after FAULT, STATUS %h", status));
            end
            ahb_write(R_IRQ_STATUS, 32'h1);
            release_recompute(0);

            // A FAULT for the epoch being built is dropped without a count
            wait_cycles(60);
            q_push(SBQ + 3, {M_FAULT, 4'h0, 8'(rec_epoch)});
            wait_retired(60000);
            drain(40000, 1);
            checkpoint("first changeover");

            nb_eager[1] = 0;
            nb_eager[3] = 0;
            nb_tr_early[3] = 0;
            nb_slow[0] = 0;

            // Second FAULT after retirement reuses slot 1 with a matrix that allows every U-turn, which
            // the tables still leave out
            ahb_write(R_TURN1, TURN_ALL);
            tr_delay[2] = 2;
            tr_delay[1] = 120;
            for (int src = 0; src < 5; src++) begin
                for (int n = 0; n < 120; n++) begin
                    void'(new_packet(src, $urandom_range(NV - 1), random_dest(src), 1 + $urandom_range(7)));
                end
            end
            wait_cycles(200);
            q_push(SBQ + (1), {M_FAULT, 4'h0, 8'(epoch_num + 1)});
            wait_irq(2000, "second FAULT");
            ahb_write(R_IRQ_STATUS, 32'h1);
            recompute(1);
            drain(40000, 1);
            for (int src = 0; src < 5; src++) begin
                tx_rate[src] = 100;
            end
            checkpoint("second changeover");
            ahb_read(R_STATUS, r);
            if (r[15:8] != 8'd3) begin
                fail($sformatf("epoch number %0d after three recomputations", r[15:8]));
            end

            // The changeovers below use XY turns in both slots and one round
            ahb_write(R_ROUNDS, 1);
            ahb_write(R_TURN0, TURN_XY);
            ahb_write(R_TURN1, TURN_XY);
            for (int d = 0; d < 4; d++) begin
                tr_delay[d] = 2;
            end
            vector_ahead(1);
            distances_after_rounds();
            train_through_recompute();
            marker_after_tail(2);
            marker_after_tail(1);
            marker_after_held_output(0);
            marker_after_held_output(1);
            marker_held_input(0);
            markers_after_queued_packets();
            markers_after_queued_packets();
            fault_in_changeover();
            down_during_rounds();
            local_heads_at_switch();
            turn_write_in_current_slot();
            link_up_during_rounds();
        endtask

        // The current epoch's slot gets a new turn matrix without E's row before the next release, while
        // E's neighbour holds its old markers and keeps sending old packets for S. The current epoch
        // was built with E to S allowed, so output S keeps the old parity until E has delivered.
        task turn_write_in_current_slot();
            int old;
            old = cur_par;
            ahb_write(old != 0 ? R_TURN1 : R_TURN0, turn_built[old] & ~(25'h1F << 5));
            ahb_write(old != 0 ? R_TURN0 : R_TURN1, TURN_XY);
            flip_hold[1] = 1;
            release_recompute(-1);
            wait_switched(20000);
            send_many(1, 2, 2, 1, 1);
            wait_cycles(400);
            for (int v = 0; v < NV; v++) begin
                if (!mark_known[2] || out_mark[2][v] != old[0]) begin
                    fail($sformatf("output S VC %0d took parity %0d before input E delivered its marker, after a write to TURN%0d",
                                   v, out_mark[2][v], old));
                end
            end
            flip_hold[1] = 0;
            wait_retired(60000);
            ahb_write(old != 0 ? R_TURN1 : R_TURN0, TURN_XY);
            drain(20000, 1);
            checkpoint("TURN write to the current epoch's slot");
        endtask

        // With N, E and S UP, W comes up from DOWN while the rounds run, and its neighbour builds the
        // same epoch with the tile. Both engines must finish, and the recomputation that the link
        // event left pending follows.
        task link_up_during_rounds();
            int     t;
            int     steps;
            longint up_at;
            // N's sideband still holds a DISTANCE of the rounds in which N went DOWN, so it is let out
            // before the neighbour listens again
            sb_stall[0] = 0;
            wait_cycles(400);
            ahb_write(R_IRQ_STATUS, 32'h7);
            revive(0);
            wait_irq(2000, "link N back");
            ahb_write(R_IRQ_STATUS, 32'h7);
            recompute(-1);
            small_traffic("link N back");

            ahb_write(R_DEST_COUNT, 6);
            ahb_write(R_ROUNDS, 3);
            steps = rounds * dest_count;
            for (int d = 0; d < 3; d++) begin
                nb_slow[d] = 12;
            end
            dist_loose = 1;
            release_recompute(-1);
            t = 0;
            while (dist_cnt[0] < 2 && t < 20000) begin
                wait_cycles(2);
                t += 2;
            end
            for (int v = 0; v < NV; v++) begin
                q_clear(TXQ + 3 * 2 + v);
            end
            nb_dead[3] = 0;
            nb_no_reply[3] = 0;
            nb_last_tx[3] = sb_cyc;
            nb_mark[3] = {cur_par[0], cur_par[0]};
            peer_engine[3] = 1;
            peer_started[3] = 0;
            ahb_write(R_CMD, 32'h80);
            wait_links(4'b1000, UP, 3000);
            read_status();
            if (status[6:4] != 3'd3) begin
                fail($sformatf("bench: link W came UP outside the rounds, STATUS %h", status));
            end

            up_at = cyc;
            while ((status[3] || status[6:4] > 3'd1 || status[15:8] != 8'(rec_epoch)) && cyc < up_at + 12000) begin
                wait_cycles(30);
                read_status();
            end
            for (int d = 0; d < 3; d++) begin
                nb_slow[d] = 0;
            end
            if (!peer_done[3] || (peer_got[3] != 0 && peer_got[3] != steps)) begin
                fail($sformatf("W's neighbour, which builds epoch %0d in %0d steps, had %0d DISTANCE from the tile and %0s its TABLES_READY",
                               peer_epoch[3], steps, peer_got[3], peer_ready[3] ? "then" : "not"));
            end
            if (!peer_ready[3]) begin
                fail($sformatf("no TABLES_READY for epoch %0d on W", peer_epoch[3]));
            end
            if (cyc >= up_at + 12000) begin
                fail($sformatf("epoch %0d not retired %0d cycles after link W came UP in its rounds, STATUS %h",
                               rec_epoch, cyc - up_at, status));
                peer_engine[3] = 0;
                return;
            end
            retire_to_wait = 1;
            wait_retired(2000);
            retire_to_wait = 0;
            dist_loose = 0;
            wait_irq(2000, "the recomputation left pending by link W");
            read_status();
            if (status[6:4] != 3'd1) begin
                fail($sformatf("engine not in WAIT after the changeover with link W's event pending, STATUS %h", status));
            end
            peer_engine[3] = 0;
            ahb_write(R_IRQ_STATUS, 32'h7);
            recompute(-1);
            ahb_write(R_PROTOCOL, 0);
            small_traffic("recomputation after link W came up in the rounds");
        endtask

        // Neighbour d sends its whole distance vector at once and takes no beat for a while. The
        // tile's sends to d back up behind the full crossing, and each must still leave in order.
        task vector_ahead(input int d);
            ahb_write(R_IRQ_STATUS, 32'h7);
            sb_stall[d] = 1;
            release_recompute(-1);
            nb_bulk[d] = 1;
            for (int k = 0; k < rounds * dest_count; k++) begin
                q_push(SBQ + d, {M_DISTANCE, 4'h0, 8'(reply[d][k % dest_count])});
            end
            wait_cycles(1500);
            sb_stall[d] = 0;
            wait_retired(60000);
            nb_bulk[d] = 0;
            small_traffic("distance vector sent ahead");
        endtask

        // E sends one DISTANCE and W two beyond the last step, while S holds back its last reply, so
        // all three wait in the crossings until the rounds end. They are then dropped, and counted
        // alike: none or all of them.
        task distances_after_rounds();
            int last;
            int t;
            logic [31:0] r;
            ahb_write(R_IRQ_STATUS, 32'h7);
            ahb_write(R_PROTOCOL, 0);
            release_recompute(-1);
            last = rounds * dest_count;
            t = 0;
            while (dist_cnt[2] < last - 1 && t < 20000) begin
                wait_cycles(1);
                t++;
            end
            nb_slow[2] = 60;
            while ((dist_cnt[1] < last || dist_cnt[3] < last) && t < 20000) begin
                wait_cycles(1);
                t++;
            end
            if (t >= 20000) begin
                fail($sformatf("rounds stopped at DISTANCE %0d/%0d/%0d of %0d on E, S and W",
                               dist_cnt[1], dist_cnt[2], dist_cnt[3], last));
            end
            q_push(SBQ + 1, {M_DISTANCE, 4'h0, 8'h11});
            q_push(SBQ + 3, {M_DISTANCE, 4'h0, 8'h12});
            q_push(SBQ + 3, {M_DISTANCE, 4'h0, 8'h13});
            wait_retired(60000);
            nb_slow[2] = 0;
            ahb_read(R_PROTOCOL, r);
            if (r != 0 && r != 3) begin
                fail($sformatf("PROTOCOL_ERRORS %0d after three DISTANCEs beyond the last step, expected 0 or 3", r));
            end
            ahb_write(R_PROTOCOL, 0);
            ahb_write(R_IRQ_STATUS, 32'h7);
            small_traffic("DISTANCEs beyond the last step");
        endtask

        // Input d retrains in the changeover, and its neighbour changes its markers while the tile is in
        // TRAIN and ignores its words. The outputs that d feeds under the old turn matrix keep the old
        // parity until the link is back, which the marker check of every word enforces, and the
        // epoch does not retire before.
        task marker_held_input(input int d);
            int t;
            ahb_write(R_TRAIN_TIMEOUT, 8000);
            flip_hold[d] = 1;
            release_recompute(-1);
            wait_switched(20000);
            nb_no_reply[d] = 1;
            corrupt_req[d] = 5;
            t = 0;
            while ((corrupt_req[d] != 0 || expect_req[d]) && t < 2000) begin
                wait_cycles(4);
                t += 4;
            end
            flip_hold[d] = 0;
            send_many(3, 2, 10, 1, 4);
            send_many(1, 2, 10, 1, 4);
            wait_cycles(300);
            read_status();
            if (status[6:4] != 3'd5) begin
                fail($sformatf("engine left CHANGEOVER while link %0d was in training, STATUS %h", d, status));
            end

            // The training ends
            nb_no_reply[d] = 0;
            nb_leave(d, ACKED);
            q_push(SBQ + d, {M_TRAIN_ACK, 12'h000});
            wait_retired(60000);
            ahb_write(R_TRAIN_TIMEOUT, 1024);
            send_many(d, opposite(d), 10, 1, 5);
            send_many(4, opposite(d), 10, 1, 5);
            drain(20000, 1);
            checkpoint($sformatf("markers of input %0d changed while it was in training", d));
        endtask

        // Each mesh output is held on both VCs with four long old packets sent and twenty single-flit
        // old packets queued behind them when the epoch switches. An output VC may take the new
        // parity only after its last old packet, however many are still queued.
        task markers_after_queued_packets();
            for (int o = 0; o < 4; o++) begin
                rx_hold[o] = 1;
                for (int v = 0; v < NV; v++) begin
                    for (int n = 0; n < 4; n++) begin
                        void'(new_packet(opposite(o), v, dest_towards(o), 8));
                    end
                    for (int n = 0; n < 20; n++) begin
                        void'(new_packet(opposite(o), v, dest_towards(o), 1));
                    end
                end
            end
            wait_cycles(300);
            release_recompute(-1);
            wait_switched(20000);
            wait_cycles(200);
            for (int o = 0; o < 4; o++) begin
                rx_hold[o] = 0;
            end
            wait_retired(60000);
            drain(20000, 1);
            checkpoint($sformatf("markers after twenty queued old packets, parity %0d", cur_par));
        endtask

        // A FAULT for the epoch after the new one arrives during the changeover. It is kept and
        // starts a recomputation once the old epoch retires, which sends no FAULT back to its origin.
        task fault_in_changeover();
            flip_hold[3] = 1;
            release_recompute(-1);
            wait_switched(20000);
            ahb_write(R_IRQ_STATUS, 32'h7);
            q_push(SBQ + 0, {M_FAULT, 4'h0, 8'(rec_epoch + 1)});
            wait_cycles(300);
            read_status();
            if (status[6:4] != 3'd5) begin
                fail($sformatf("engine left CHANGEOVER while input W had not delivered its marker, STATUS %h", status));
            end
            flip_hold[3] = 0;
            retire_to_wait = 1;
            wait_retired(60000);
            retire_to_wait = 0;
            wait_irq(2000, "FAULT kept over a changeover");
            read_status();
            if (status[6:4] != 3'd1) begin
                fail($sformatf("engine not in WAIT after the changeover with a FAULT pending, STATUS %h", status));
            end
            ahb_write(R_IRQ_STATUS, 32'h7);
            send_many(3, 1, 10, 1, 5);
            send_many(1, 3, 10, 1, 5);
            recompute(0);
            drain(20000, 1);
            checkpoint("FAULT during a changeover");
        endtask

        // N falls silent during the rounds and holds its sideband ready low. Once N is DOWN the tile
        // no longer waits for its DISTANCE, ends the epoch without it, and then runs the
        // recomputation that the link event left pending.
        task down_during_rounds();
            int t;
            ahb_write(R_IRQ_STATUS, 32'h7);
            release_recompute(-1);
            t = 0;
            while (dist_cnt[0] < 4 && t < 20000) begin
                wait_cycles(2);
                t += 2;
            end
            silence(0);
            sb_stall[0] = 1;
            rec_live[0] = 0;
            retire_to_wait = 1;
            wait_retired(60000);
            retire_to_wait = 0;
            wait_links(4'b0001, DOWN, 400);
            set_live(0, 0, 10);
            nb_leave(0, DOWN);
            wait_irq(2000, "link DOWN during the rounds");
            ahb_write(R_IRQ_STATUS, 32'h7);
            send_many(3, 1, 10, 1, 5);
            send_many(1, 3, 10, 1, 5);
            recompute(-1);
            drain(20000, 1);
            checkpoint("link DOWN during the rounds");
        endtask

        // Waits until the tile has switched its injection epoch and every live neighbour has sent
        // TABLES_READY
        task wait_switched(input int limit);
            int t;
            t = 0;
            forever begin
                bit ready;
                read_status();
                ready = rec_rounds_done && status[2] == new_par[0];
                for (int d = 0; d < 4; d++) begin
                    if (rec_live[d] && nb_state[d] == UP && !nb_dead[d] && !nb_tr_sent[d]) begin
                        ready = 0;
                    end
                end
                if (ready) begin
                    break;
                end
                t += 40;
                if (t > limit) begin
                    fail($sformatf("injection epoch did not switch to parity %0d, STATUS %h", new_par, status));
                    break;
                end
                wait_cycles(30);
            end
        endtask

        // W retrains through a recomputation. Its neighbour holds back TRAIN_ACK and sends FAULT with
        // its first DISTANCE at once. W is not DOWN, so the tile exchanges distances with it, and
        // the epoch retires only after the training has ended.
        task train_through_recompute();
            int t;
            ahb_write(R_TRAIN_TIMEOUT, 8000);
            nb_no_reply[3] = 1;
            corrupt_req[3] = 5;
            t = 0;
            while ((corrupt_req[3] != 0 || expect_req[3]) && t < 2000) begin
                wait_cycles(4);
                t += 4;
            end
            prepare_recompute(3);
            nb_ahead[3] = 1;
            nb_slow[3] = 20;
            q_push(SBQ + 3, {M_FAULT, 4'h0, 8'(rec_epoch)});
            q_push(SBQ + 3, {M_DISTANCE, 4'h0, 8'(reply[3][0])});
            wait_irq(2000, "FAULT on a link in training");
            ahb_write(R_IRQ_STATUS, 32'h1);
            ahb_write(R_CMD, 32'h1);
            t = 0;
            while (!rec_rounds_done && t < 8000) begin
                wait_cycles(10);
                t += 10;
            end
            if (!rec_rounds_done) begin
                fail($sformatf("rounds with link W in training did not end: %0d DISTANCE on W of %0d",
                               dist_cnt[3], rounds * dest_count));
                rounds_complete();
            end
            wait_cycles(100);
            read_status();
            if (status[6:4] == 3'd0) begin
                fail($sformatf("epoch %0d retired while link W was in training, STATUS %h", rec_epoch, status));
            end

            // The training ends
            nb_no_reply[3] = 0;
            nb_leave(3, ACKED);
            q_push(SBQ + 3, {M_TRAIN_ACK, 12'h000});
            wait_retired(60000);
            nb_ahead[3] = 0;
            nb_slow[3] = 0;
            ahb_write(R_TRAIN_TIMEOUT, 1024);
            send_many(3, 1, 10, 1, 5);
            send_many(1, 3, 10, 1, 5);
            drain(20000, 1);
            checkpoint("recomputation with W in training");
        endtask

        // The last old packet from W to E, then a new one. Every other condition of the E marker is
        // met, so the marker may change only in a word after the old tail.
        task marker_after_tail(input int len);
            int old_id;
            int new_id;
            flip_hold[3] = 1;
            release_recompute(-1);
            wait_switched(20000);
            wait_cycles(100);
            old_id = new_packet(3, 0, dest_towards(1), len);
            new_id = new_packet(3, 0, dest_towards(1), 2);
            flip_after[3] = old_id;
            flip_hold[3] = 0;
            wait_retired(60000);
            drain(20000, 1);
            if (p_epoch[old_id] == new_par || p_epoch[new_id] != new_par) begin
                fail($sformatf("bench: packets %0d and %0d have epoch parities %0d and %0d", old_id, new_id,
                               p_epoch[old_id], p_epoch[new_id]));
            end
            $display("[%0s] E VC 0: old tail of %0d flits at %0d, marker change at %0d, new head at %0d", test_name,
                     len, p_t_tail[old_id], mark_cyc[1][0], p_t_out[new_id]);
            if (p_t_tail[old_id] == 0 || p_t_out[new_id] == 0) begin
                fail($sformatf("old packet %0d or new packet %0d did not reach E", old_id, new_id));
            end else if (mark_cyc[1][0] <= p_t_tail[old_id] || mark_cyc[1][0] > p_t_out[new_id]) begin
                fail($sformatf("E VC 0 marker changed at %0d, old tail of length %0d left at %0d, new head at %0d",
                               mark_cyc[1][0], len, p_t_tail[old_id], p_t_out[new_id]));
            end
            checkpoint($sformatf("marker after an old tail of %0d flits", len));
        endtask

        // Old packets from W wait for E's credits over the epoch switch, new NI packets for E follow,
        // and E's credits come back one VC at a time
        task marker_after_held_output(input int first_vc);
            int old_id [2];
            int new_id [2];
            int t;
            rx_hold[1] = 1;
            for (int v = 0; v < NV; v++) begin
                for (int n = 0; n < DEPTH / 8; n++) begin
                    void'(new_packet(3, v, dest_towards(1), 8));
                end
            end
            for (int v = 0; v < NV; v++) begin
                old_id[v] = new_packet(3, v, dest_towards(1), 3);
            end
            t = 0;
            while ((p_sent[old_id[0]] < 3 || p_sent[old_id[1]] < 3 || tile_cred[1][0] != 0 || tile_cred[1][1] != 0)
                   && t < 3000) begin
                wait_cycles(10);
                t += 10;
            end
            if (tile_cred[1][0] != 0 || tile_cred[1][1] != 0) begin
                fail("bench: output E still holds credits");
            end
            release_recompute(-1);
            wait_switched(20000);
            for (int v = 0; v < NV; v++) begin
                new_id[v] = new_packet(LOCAL, v, dest_towards(1), 3);
            end
            wait_cycles(200);
            rx_hold_vc[1][1 - first_vc] = 1;
            rx_hold[1] = 0;
            wait_cycles(300);
            rx_hold_vc[1][1 - first_vc] = 0;
            wait_retired(60000);
            drain(20000, 1);
            for (int v = 0; v < NV; v++) begin
                $display("[%0s] E VC %0d: old tail at %0d, marker change at %0d, new head at %0d", test_name, v,
                         p_t_tail[old_id[v]], mark_cyc[1][v], p_t_out[new_id[v]]);
                if (p_t_tail[old_id[v]] == 0 || p_t_out[new_id[v]] == 0) begin
                    fail($sformatf("old packet %0d or new packet %0d did not reach E", old_id[v], new_id[v]));
                end else if (p_ep_out[new_id[v]] != new_par
                             || mark_cyc[1][v] <= p_t_tail[old_id[v]] || mark_cyc[1][v] > p_t_out[new_id[v]]) begin
                    fail($sformatf("E VC %0d: old tail at %0d, marker change at %0d, new head of parity %0d at %0d",
                                   v, p_t_tail[old_id[v]], mark_cyc[1][v], p_ep_out[new_id[v]], p_t_out[new_id[v]]));
                end
            end
            checkpoint($sformatf("new NI packets behind held old ones, VC %0d credits first", first_vc));
        endtask

        // W is DOWN and E's neighbour has its tables ready as soon as it has the tile's last
        // DISTANCE, so the E marker waits only for the local input. The NI sends a head for E in
        // every cycle around the table write.
        task local_heads_at_switch();
            int t;
            int first;
            int stamped [2];
            longint last_old [2];
            ahb_write(R_IRQ_STATUS, 32'h7);
            silence(3);
            wait_irq(4000, "heartbeat loss on W");
            wait_links(4'b1000, DOWN, 400);
            set_live(3, 0, 10);
            nb_leave(3, DOWN);
            ahb_write(R_IRQ_STATUS, 32'h7);
            nb_eager[1] = 1;
            release_recompute(-1);
            t = 0;
            while (dist_cnt[1] < rounds * dest_count - 3 && t < 20000) begin
                wait_cycles(2);
                t += 2;
            end
            first = n_pkts;
            for (int n = 0; n < 300; n++) begin
                void'(new_packet(LOCAL, n % NV, dest_towards(1), 1));
            end
            wait_retired(60000);
            drain(20000, 1);
            stamped[0] = 0;
            stamped[1] = 0;
            last_old[0] = 0;
            last_old[1] = 0;
            for (int id = first; id < first + 300; id++) begin
                if (p_ep_out[id] >= 0) begin
                    stamped[p_ep_out[id]]++;
                    if (p_ep_out[id] != new_par && p_t_out[id] > last_old[p_vc[id]]) begin
                        last_old[p_vc[id]] = p_t_out[id];
                    end
                end
            end
            $display("[%0s] NI heads around the table write: %0d old, %0d new; last old head on E VC 0/1 at %0d/%0d, marker change at %0d/%0d",
                     test_name, stamped[1 - new_par], stamped[new_par], last_old[0], last_old[1], mark_cyc[1][0], mark_cyc[1][1]);
            if (stamped[0] == 0 || stamped[1] == 0) begin
                fail("bench: the NI heads did not straddle the injection epoch switch");
            end
            nb_eager[1] = 0;
            checkpoint("NI heads around the table write");
        endtask

        // First allowed output at or after the pointer, in the order N, E, S, W, local
        function int first_pick(input int pointer, input logic [4:0] allowed);
            for (int k = 0; k < 5; k++) begin
                if (allowed[(pointer + k) % 5]) begin
                    return (pointer + k) % 5;
                end
            end
            return -1;
        endfunction

        task test_fabric_reset();
            logic [31:0] r;
            int id;
            int old_ptr [5];
            longint up_at;
            hb_period_cfg = 24;
            start_tile(TURN_XY, TURN_XY);
            for (int src = 0; src < 5; src++) begin
                for (int n = 0; n < 40; n++) begin
                    void'(new_packet(src, $urandom_range(NV - 1), random_dest(src), 1 + $urandom_range(7)));
                end
            end
            wait_cycles(100 + $urandom_range(50));

            // Reset in mid-traffic, then a transfer sampled at the first edge after the rise
            #(0.137);
            vif.fabric_rst_n = 1'b0;
            bench_fabric_reset();
            hb_check_from = 64'h7fff_ffff_ffff;
            for (int src = 0; src < 5; src++) begin
                for (int v = 0; v < NV; v++) begin
                    q_clear(TXQ + (src) * 2 + (v));
                end
            end
            #(60.0);
            @(posedge vif.fabric_clk);
            ahb_address(R_NODE_ID, 1'b1);
            #(0.2);
            vif.fabric_rst_n = 1'b1;
            fab_rst_rise_cyc = cyc;
            hb_check_from = sb_cyc + 2 * 64 + 40;
            ahb_wait();
            ahb_address(R_NODE_ID, 1'b0);
            vif.ahb_hwdata <= 32'h0000_0008;
            ahb_wait();
            ahb_idle();
            ahb_wait();
            if (vif.ahb_hrdata !== 32'h8) begin
                fail($sformatf("NODE_ID written in the first cycle after reset reads %h", vif.ahb_hrdata));
            end
            node_id = 8;
            expect_reg(R_DEST_COUNT, 256, "reset value after fabric reset");
            expect_reg(R_STATUS, 0, "STATUS after fabric reset");

            // Heartbeats return to the reset HB_PERIOD of 64
            expect_reg(R_HB_PERIOD, 64, "reset value after fabric reset");
            wait_cycles(2500);
            hb_period_cfg = 64;

            // Bring-up, with a local packet waiting for local_out_up
            program_tile(TURN_XY, TURN_XY);
            id = new_packet(LOCAL, 0, dest_towards(0), 3);
            bring_up(4'hF);
            wait_local_up();
            up_at = cyc;
            wait_cycles(100);
            if (p_sent[id] != 3) begin
                fail("local packet not sent after local_out_up rose");
            end else if (p_t_head[id] > up_at + 20) begin
                fail($sformatf("first local credit came %0d cycles after local_out_up", p_t_head[id] - up_at));
            end
            drain(20000, 1);
            for (int src = 0; src < 5; src++) begin
                for (int n = 0; n < 20; n++) begin
                    void'(new_packet(src, $urandom_range(NV - 1), random_dest(src), 1 + $urandom_range(7)));
                end
            end
            drain(20000, 1);
            checkpoint("after fabric reset");

            // A fabric reset returns every selection pointer to N. Before it, the last route of each
            // input leaves its pointer on E, S or W. After it, each input first routes a packet whose
            // choice from N differs from its choice from that pointer.
            void'(new_packet(0, 0, dest_towards(2), 1));
            void'(new_packet(1, 0, dest_towards(0), 1));
            void'(new_packet(2, 0, dest_towards(0), 1));
            void'(new_packet(3, 0, dest_towards(1), 1));
            void'(new_packet(4, 0, dest_towards(2), 1));
            drain(5000, 1);
            for (int src = 0; src < 5; src++) begin
                old_ptr[src] = ptr_known[src] ? ptr[src] : -1;
            end
            pulse_reset(1, 0, 60.0, 0.2);
            wait_cycles(30);
            start_tile(TURN_XY, TURN_ALL);
            for (int src = 0; src < 5; src++) begin
                for (int d = 0; d < dest_count && old_ptr[src] > 0; d++) begin
                    logic [4:0] allowed;
                    allowed = tbl_allowed[cur_par][src][d];
                    if (tbl_dist[cur_par][src][d] < 255 && first_pick(0, allowed) != first_pick(old_ptr[src], allowed)) begin
                        void'(new_packet(src, 0, d, 1));
                        break;
                    end
                end
            end
            drain(20000, 1);
            checkpoint("selection pointers after a fabric reset");

            // Fabric resets of the minimum length that meet a heartbeat setting on its way to the
            // sideband units, each followed by a new setting written a few cycles after the reset.
            // The heartbeats must follow the new setting.
            for (int k = 0; k < 6; k++) begin
                ahb_write(R_HB_PERIOD, 40 + k);
                pulse_reset(1, 0, 40.0, 0.3 + 0.9 * k);
                wait_cycles(1 + 4 * k);
                ahb_write(R_HB_PERIOD, 12);
                wait_cycles(900);
                expect_reg(R_HB_PERIOD, 12, "HB_PERIOD written after a fabric reset");
            end
        endtask

        // HB_PERIOD and HB_MISS_LIMIT differ from their reset values, so the sideband units must
        // take them again after a sideband reset
        task test_sb_reset();
            logic [31:0] r;
            hb_period_cfg = 20;
            hb_miss_cfg = 3;
            start_tile(TURN_XY, TURN_XY);
            for (int src = 0; src < 5; src++) begin
                for (int n = 0; n < 40; n++) begin
                    void'(new_packet(src, $urandom_range(NV - 1), random_dest(src), 1 + $urandom_range(7)));
                end
            end
            wait_cycles(100 + $urandom_range(50));
            pulse_reset(0, 1, 60.0, 0.31);
            wait_links(4'hF, DOWN, 2000);
            for (int d = 0; d < 4; d++) begin
                set_live(d, 0, 10);
            end
            ahb_write_read(R_IRQ_ENABLE, 7, R_IRQ_ENABLE, r);
            if (r != 7) begin
                fail("AHB write after sideband reset lost");
            end
            check_irq("links DOWN after sideband reset");
            wait_cycles(200);
            drain(20000, 0);
            counters_loose = 1;
            checkpoint("during sideband reset");
            counters_loose = 0;

            // A recomputation with every link DOWN gives tables that reach only this tile
            ahb_write(R_IRQ_STATUS, 32'h7);
            recompute(-1);
            small_traffic("no neighbour");

            // With N the only UP link, a FAULT from N starts a recomputation that sends no FAULT
            ahb_write(R_IRQ_STATUS, 32'h7);
            bring_up(4'b0001);
            q_push(SBQ + 0, {M_FAULT, 4'h0, 8'(epoch_num + 1)});
            wait_irq(2000, "FAULT from the only neighbour");
            ahb_write(R_IRQ_STATUS, 32'h7);
            recompute(0);
            small_traffic("one neighbour");
            ahb_write(R_IRQ_STATUS, 32'h7);
            bring_up(4'b1110);
            for (int src = 0; src < 5; src++) begin
                for (int n = 0; n < 30; n++) begin
                    void'(new_packet(src, $urandom_range(NV - 1), random_dest(src), 1 + $urandom_range(7)));
                end
            end
            drain(20000, 1);
            checkpoint("after sideband reset");

            // The programmed heartbeat period holds after a sideband reset, whether one or two
            // settings have crossed since the last reset
            for (int k = 0; k < 2; k++) begin
                ahb_write(R_HB_PERIOD, 24 + 4 * k);
                wait_cycles(100);
                pulse_reset(0, 1, 60.0, 0.31);
                wait_links(4'hF, DOWN, 2000);
                for (int d = 0; d < 4; d++) begin
                    set_live(d, 0, 10);
                end
                wait_cycles(1500);
                ahb_write(R_IRQ_STATUS, 32'h7);
            end
        endtask

        task small_traffic(input string what);
            for (int src = 0; src < 5; src++) begin
                for (int n = 0; n < 8; n++) begin
                    void'(new_packet(src, $urandom_range(NV - 1), random_dest(src), 1 + $urandom_range(4)));
                end
            end
            drain(20000, 1);
            checkpoint(what);
        endtask

        task clear_queues();
            for (int src = 0; src < 5; src++) begin
                for (int v = 0; v < NV; v++) begin
                    q_clear(TXQ + (src) * 2 + (v));
                end
            end
        endtask

        task recover(input bit fabric);
            if (fabric) begin
                start_tile(TURN_XY, TURN_XY);
            end else begin
                wait_links(4'hF, DOWN, 3000);
                for (int d = 0; d < 4; d++) begin
                    set_live(d, 0, 10);
                end
                wait_cycles(50);
                ahb_write(R_IRQ_STATUS, 32'h7);
                ahb_write(R_CMD, 32'hF0);
                wait_links(4'hF, UP, 20000);
                wait_cycles(50);
                read_status();
                epoch_num = status[15:8];
                rec_epoch_loose = 1;
                recompute(-1);
            end
        endtask

        task test_resets();
            bit fab [9];
            bit sbr [9];
            start_tile(TURN_XY, TURN_XY);

            // From a random state
            fab = '{1, 0, 1, 1, 0, 1, 0, 1, 0};
            sbr = '{0, 1, 1, 0, 1, 1, 1, 0, 1};
            for (int k = 0; k < 3; k++) begin
                for (int src = 0; src < 5; src++) begin
                    for (int n = 0; n < 10; n++) begin
                        void'(new_packet(src, $urandom_range(NV - 1), random_dest(src), 1 + $urandom_range(6)));
                    end
                end
                wait_cycles(100 + $urandom_range(100));
                clear_queues();
                counters_loose = 1;
                pulse_reset(fab[k], sbr[k], 40.0, $urandom_range(1000) / 1000.0);
                if (fab[k]) begin
                    wait_cycles(30);
                end
                drain(3000, 0);
                if (!fab[k]) begin
                    checkpoint("reset from random state");
                end
                counters_loose = 0;
                recover(fab[k]);
                small_traffic("after a reset from a random state");
            end

            // Reset during sideband transfers, start swept over both clock phases
            for (int k = 3; k < 9; k++) begin
                real offset;
                ahb_write(R_IRQ_STATUS, 32'h7);
                release_recompute(-1);
                @(posedge vif.sb_clk);
                offset = 2.0 + (k - 3) * 0.9 + 5.0 * (k - 3);
                counters_loose = 1;
                pulse_reset(fab[k], sbr[k], 40.0, offset);
                if (fab[k]) begin
                    wait_cycles(30);
                end else begin
                    wait_cycles(100);
                end
                drain(3000, 0);
                if (!fab[k]) begin
                    checkpoint("reset in a sideband transfer");
                end
                counters_loose = 0;
                if (!fab[k]) begin
                    rec_active = 0;
                    chg_pending = 0;
                    inj_unsure = 0;
                    read_status();
                    wait_retired_quiet();
                end
                recover(fab[k]);
                small_traffic("after a reset in a sideband transfer");
            end
        endtask

        // After an abandoned recomputation, wait until the engine has settled
        task wait_retired_quiet();
            int t;
            t = 0;
            forever begin
                read_status();
                if (status[6:4] <= 3'd1 && !status[3]) begin
                    break;
                end
                t += 40;
                if (t > 20000) begin
                    fail($sformatf("engine did not settle after a sideband reset, STATUS %h", status));
                    break;
                end
                wait_cycles(30);
            end
            tbl_valid[0] = status[0];
            tbl_valid[1] = status[1];
            cur_par = status[2];
            inj_par = status[2];
            epoch_num = status[15:8];
        endtask

        // One bad message on link d, or two on links d and d+1 at the same time
        task protocol_step(input int d, input logic [15:0] first, input logic [15:0] second, input int count,
                           input string what);
            logic [31:0] errors_before;
            logic [31:0] errors_after;
            ahb_read(R_PROTOCOL, errors_before);
            @(posedge vif.sb_clk);
            q_push(SBQ + d, first);
            if (count > 1) begin
                q_push(SBQ + (d + 1) % 4, second);
            end
            wait_cycles(200);
            ahb_read(R_PROTOCOL, errors_after);
            if (errors_after - errors_before != count) begin
                fail($sformatf("%0s: PROTOCOL_ERRORS went from %0d to %0d, expected +%0d", what, errors_before, errors_after, count));
            end
        endtask

        task test_registers();
            logic [31:0] r;
            logic [7:0]  offs  [12];
            logic [31:0] masks [12];
            // Reset values
            expect_reg(R_NODE_ID, 0, "reset");
            expect_reg(R_DEST_COUNT, 256, "reset");
            expect_reg(R_ROUNDS, 12, "reset");
            expect_reg(R_HB_PERIOD, 64, "reset");
            expect_reg(R_HB_MISS_LIMIT, 4, "reset");
            expect_reg(R_RETRAIN_LIMIT, 4, "reset");
            expect_reg(R_RETRAIN_WINDOW, 4096, "reset");
            expect_reg(R_TRAIN_TIMEOUT, 1024, "reset");
            expect_reg(R_CMD, 0, "reset");
            expect_reg(R_STATUS, 0, "reset");
            expect_reg(R_IRQ_STATUS, 0, "reset");
            expect_reg(R_CRC_ERRORS, 0, "reset");
            expect_reg(R_RETRAINS, 0, "reset");
            expect_reg(R_POISONED, 0, "reset");
            expect_reg(R_DISCARDS, 0, "reset");
            expect_reg(R_PROTOCOL, 0, "reset");
            expect_reg(8'h38, 0, "unmapped");
            expect_reg(8'h3C, 0, "unmapped");
            expect_reg(8'h54, 0, "unmapped");
            expect_reg(8'hFC, 0, "unmapped");

            // Field widths, write then read in the next transfer
            offs  = '{R_NODE_ID, R_ROUNDS, R_HB_PERIOD, R_HB_MISS_LIMIT, R_RETRAIN_LIMIT, R_RETRAIN_WINDOW,
                      R_TRAIN_TIMEOUT, R_TURN0, R_TURN1, R_IRQ_ENABLE, R_DEST_COUNT, 8'h3C};
            masks = '{32'hFF, 32'hFF, 32'hFFFF, 32'hF, 32'hF, 32'hFFFF, 32'hFFFF, 32'h1FF_FFFF, 32'h1FF_FFFF,
                      32'h7, 32'h1FF, 32'h0};
            for (int k = 0; k < 12; k++) begin
                logic [31:0] w;
                if (offs[k] != R_DEST_COUNT) begin
                    ahb_write_read(offs[k], 0, offs[k], r);
                    if (r != 0) begin
                        fail($sformatf("register %h reads %h after writing 0", offs[k], r));
                    end
                end
                w = offs[k] == R_DEST_COUNT ? 32'hABCD_E010 : 32'hFFFF_FFFF;
                ahb_write_read(offs[k], w, offs[k], r);
                if (r != (w & masks[k])) begin
                    fail($sformatf("register %h reads %h after writing %h", offs[k], r, w));
                end
                w = offs[k] == R_DEST_COUNT ? 32'h0000_0100 : 32'h5A5A_A5A5;
                ahb_write_read(offs[k], w, offs[k], r);
                if (r != (w & masks[k])) begin
                    fail($sformatf("register %h reads %h after writing %h", offs[k], r, w));
                end
            end
            // Only NONSEQ and SEQ with HSEL start a transfer
            ahb_write(R_NODE_ID, 32'h11);
            ahb_write_raw(R_NODE_ID, 32'h22, 1'b0, 2'b10);
            expect_reg(R_NODE_ID, 32'h11, "write without HSEL");
            ahb_write_raw(R_NODE_ID, 32'h33, 1'b1, 2'b01);
            expect_reg(R_NODE_ID, 32'h11, "BUSY transfer");
            ahb_write_raw(R_NODE_ID, 32'h44, 1'b1, 2'b00);
            expect_reg(R_NODE_ID, 32'h11, "IDLE transfer");
            ahb_write_raw(R_NODE_ID, 32'h55, 1'b1, 2'b11);
            expect_reg(R_NODE_ID, 32'h55, "SEQ transfer");

            ahb_write(R_IRQ_ENABLE, 0);
            ahb_write_read(R_STATUS, 32'hFFFF_FFFF, R_STATUS, r);
            if (r != 0) begin
                fail($sformatf("STATUS took a write: %h", r));
            end
            if (vif.irq !== 1'b0) begin
                fail("irq high with nothing enabled");
            end

            // Recompute status with its enable off, then on
            program_tile(TURN_XY, TURN_XY);
            ahb_write(R_IRQ_ENABLE, 0);
            ahb_write(R_CMD, 32'hF0);
            wait_links(4'hF, UP, 20000);
            wait_cycles(20);
            ahb_read(R_IRQ_STATUS, r);
            if (r != 1) begin
                fail($sformatf("IRQ_STATUS %h after links came up", r));
            end
            if (vif.irq !== 1'b0) begin
                fail("irq high with its enable off");
            end
            ahb_write(R_IRQ_ENABLE, 1);
            check_irq("recompute enabled");
            if (vif.irq !== 1'b1) begin
                fail("irq low with recompute pending and enabled");
            end
            ahb_write(R_IRQ_STATUS, 32'h6);
            ahb_read(R_IRQ_STATUS, r);
            if (r != 1) begin
                fail($sformatf("W1C of other bits changed IRQ_STATUS to %h", r));
            end
            ahb_write(R_IRQ_STATUS, 32'h1);
            check_irq("recompute cleared");
            ahb_write(R_IRQ_ENABLE, 7);
            recompute(-1);
            wait_local_up();
            ahb_write(R_IRQ_STATUS, 32'h7);

            // Discards: W to the west is a U-turn in XY, so its distance is 255
            for (int n = 0; n < 5; n++) begin
                void'(new_packet(3, n % NV, dest_towards(3), 1 + n));
            end
            drain(5000, 1);
            ahb_read(R_DISCARDS, r);
            if (r != 5) begin
                fail($sformatf("DISCARDS %0d after five unreachable packets", r));
            end
            ahb_read(R_DISCARDS, r);
            if (r != 5) begin
                fail("DISCARDS changed on a read");
            end
            check_irq("discard");
            ahb_read(R_IRQ_STATUS, r);
            if (r != 2) begin
                fail($sformatf("IRQ_STATUS %h after discards", r));
            end
            ahb_write(R_DISCARDS, 32'hDEAD_BEEF);
            expect_reg(R_DISCARDS, 0, "RC clear");

            // Protocol errors, messages dropped without one, and two errors in the same cycle
            protocol_step(0, 16'h0123, 16'h0000, 1, "message of type 0x0");
            protocol_step(1, 16'hF0A5, 16'h0000, 1, "message of type 0xF");
            protocol_step(2, {M_DISTANCE, 12'h005}, 16'h0000, 1, "DISTANCE outside the rounds");
            protocol_step(3, {M_READY, 4'h0, 8'(epoch_num + 3)}, 16'h0000, 1, "TABLES_READY for an epoch not built");
            protocol_step(3, {M_READY, 4'h0, 8'(epoch_num)}, 16'h0000, 0, "TABLES_READY for the current epoch");
            protocol_step(0, {M_TRAIN_ACK, 12'h000}, 16'h0000, 0, "TRAIN_ACK on an UP link");
            protocol_step(0, {M_TRAIN_DONE, 12'h000}, 16'h0000, 0, "TRAIN_DONE on an UP link");
            protocol_step(1, 16'h8000, 16'hE000, 2, "two messages of unknown type in the same cycle");
            protocol_step(2, {M_FAULT, 4'h0, 8'(epoch_num + 5)}, 16'h0000, 1, "FAULT for a distant epoch");
            protocol_step(2, {M_FAULT, 4'h0, 8'(epoch_num)}, 16'h0000, 0, "FAULT for the current epoch");
            // A FAULT for the current epoch comes from a neighbour one epoch behind,
            // whose DISTANCEs the tile drops up to its TABLES_READY (section 3.3).
            protocol_step(2, {M_READY, 4'h0, 8'(epoch_num)}, 16'h0000, 0, "TABLES_READY of a neighbour one epoch behind");
            expect_reg(R_PROTOCOL, 7, "protocol errors");
            read_status();
            if (status[6:4] != 3'd0) begin
                fail($sformatf("engine left IDLE after a FAULT for a distant epoch, STATUS %h", status));
            end
            ahb_read(R_IRQ_STATUS, r);
            if (r != 6) begin
                fail($sformatf("IRQ_STATUS %h after protocol errors", r));
            end
            check_irq("protocol error");
            ahb_write(R_IRQ_ENABLE, 4);
            check_irq("protocol error enabled alone");
            ahb_write(R_IRQ_STATUS, 32'h4);
            check_irq("protocol error cleared");
            ahb_write(R_PROTOCOL, 0);
            expect_reg(R_PROTOCOL, 0, "RC clear");
            ahb_write(R_IRQ_ENABLE, 7);

            // Event against clear: discards in every cycle from W and E
            ahb_write(R_IRQ_STATUS, 32'h7);
            for (int n = 0; n < 600; n++) begin
                void'(new_packet(3, n % NV, dest_towards(3), 1));
                void'(new_packet(1, n % NV, dest_towards(1), 1));
            end
            wait_cycles(150);
            for (int k = 0; k < 6; k++) begin
                ahb_write_read(R_DISCARDS, 0, R_DISCARDS, r);
                if (r == 0 || r > 6) begin
                    fail($sformatf("DISCARDS %0d right after a clear that met a discard", r));
                end
                ahb_write_read(R_IRQ_STATUS, 32'h2, R_IRQ_STATUS, r);
                if (!r[1]) begin
                    fail("IRQ_STATUS.discard cleared although a discard met the W1C write");
                end
                wait_cycles($urandom_range(7));
            end
            drain(10000, 1);
            ahb_write(R_DISCARDS, 0);
            ahb_write(R_IRQ_STATUS, 32'h7);
            check_irq("all cleared");
            counters_loose = 1;
            checkpoint("registers");
            counters_loose = 0;

            // Counters saturate: 260 retrains on link N
            ahb_write(R_RETRAIN_LIMIT, 15);
            ahb_write(R_RETRAIN_WINDOW, 8);
            for (int k = 0; k < 260; k++) begin
                int t;
                corrupt_req[0] = 5;
                t = 0;
                while ((corrupt_req[0] != 0 || nb_state[0] != UP || !tile_seen_up[0]) && t < 2000) begin
                    wait_cycles(4);
                    t += 4;
                end
                if (t >= 2000) begin
                    fail($sformatf("link N did not come back after retrain %0d", k + 1));
                    break;
                end
            end
            wait_cycles(50);
            expect_reg(R_CRC_ERRORS, 32'h0000_00FF, "CRC_ERRORS saturated");
            expect_reg(R_RETRAINS, 32'h0000_00FF, "RETRAINS saturated");
            read_status();
            if (link_state(0) != UP) begin
                fail("link N left UP with RETRAIN_LIMIT 15 and a window of 8 cycles");
            end
            ahb_write(R_CRC_ERRORS, 0);
            ahb_write(R_RETRAINS, 0);
            ahb_write(R_RETRAIN_LIMIT, 4);
            ahb_write(R_RETRAIN_WINDOW, 4096);

            // Heads into the other links while they retrain
            for (int d = 0; d < 3; d++) begin
                heads_in_training(d);
            end

            // Every mesh input with a full VC, and with a few flits, through a retrain
            for (int n = 0; n < 8; n++) begin
                open_packet_down(n % 4, (n / 4 + n) % 2, n % 3);
            end
            for (int n = 0; n < 4; n++) begin
                open_packet_down(n, (n + 1) % 2, 2 * (n % 2), 1'b1);
            end

            // Input N's VCs stay full until the link is UP again. The first slot read after that
            // goes to the poisoned tail and not back to the sender as a credit.
            for (int v = 0; v < NV; v++) begin
                open_packet_down(0, v, 2);
            end

            // Everything still routes
            small_traffic("after register tests");

            ready_for_current_epoch();
        endtask

        // TABLES_READY for the current epoch from N while the engine waits after a FAULT from E, and
        // from S in ROUNDS, is dropped without a count
        task ready_for_current_epoch();
            logic [31:0] r;
            int          moved;
            int          t;
            ahb_write(R_IRQ_STATUS, 32'h7);
            ahb_write(R_PROTOCOL, 0);
            q_push(SBQ + 1, {M_FAULT, 4'h0, 8'(epoch_num + 1)});
            wait_irq(2000, "FAULT from E");
            read_status();
            if (status[6:4] != 3'd1) begin
                fail($sformatf("bench: engine not in WAIT after FAULT from E, STATUS %h", status));
            end
            protocol_step(0, {M_READY, 4'h0, 8'(epoch_num)}, 16'h0000, 0, "TABLES_READY for the current epoch in WAIT");

            release_recompute(1);
            t = 0;
            while (dist_cnt[2] < 2 && t < 20000) begin
                wait_cycles(2);
                t += 2;
            end
            read_status();
            if (status[6:4] != 3'd3) begin
                fail($sformatf("bench: engine not in ROUNDS, STATUS %h", status));
            end
            ahb_read(R_PROTOCOL, r);
            moved = ready_moved[2];
            q_push(SBQ + 2, {M_READY, 4'h0, 8'(epoch_num)});
            t = 0;
            while (ready_moved[2] == moved && t < 2000) begin
                wait_cycles(2);
                t += 2;
            end
            wait_cycles(40);
            read_status();
            if (status[6:4] != 3'd3) begin
                fail($sformatf("bench: engine left ROUNDS before it took TABLES_READY for the current epoch, STATUS %h", status));
            end
            begin
                logic [31:0] after;
                ahb_read(R_PROTOCOL, after);
                if (after != r) begin
                    fail($sformatf("TABLES_READY for the current epoch in ROUNDS: PROTOCOL_ERRORS went from %0d to %0d, expected +0",
                                   r, after));
                end
            end
            wait_retired(60000);
            ahb_read(R_IRQ_STATUS, r);
            if (r[2]) begin
                fail($sformatf("IRQ_STATUS %h: protocol error set by TABLES_READY for the current epoch", r));
            end
            ahb_write(R_IRQ_STATUS, 32'h7);
            small_traffic("TABLES_READY for the current epoch during a recomputation");
        endtask

        task test_dead_output();
            logic [31:0] r;
            int first;
            hb_period_cfg = 16;
            hb_miss_cfg = 2;
            start_tile(TURN_XY, TURN_XY);

            // Output E blocked, W VC 0 queues packets to E and then to N and local
            rx_hold[1] = 1;
            for (int n = 0; n < 6; n++) begin
                void'(new_packet(3, 0, dest_towards(1), 8));
            end
            for (int n = 0; n < 4; n++) begin
                void'(new_packet(4, 0, dest_towards(1), 8));
            end
            for (int n = 0; n < 10; n++) begin
                void'(new_packet(3, 0, (n % 2) != 0 ? dest_towards(0) : dest_towards(4), 2));
                void'(new_packet(4, 0, dest_towards(0), 2));
            end
            wait_cycles(300);
            silence(1);
            wait_irq(3000, "dead output");
            wait_links(4'b0010, DOWN, 200);
            set_live(1, 0, 10);
            nb_leave(1, DOWN);
            ahb_write(R_IRQ_STATUS, 32'h7);
            drain(20000, 1);
            checkpoint("dead output with queued packets");
            recompute(-1);
            small_traffic("after the dead output");

            // Local output DOWN: packets for it are discarded, an open NI packet is closed
            rx_hold[LOCAL] = 1;
            for (int n = 0; n < 6; n++) begin
                void'(new_packet(n % 4 == 1 ? 0 : n % 4, n % NV, node_id, 3));
            end
            for (int n = 0; n < 4; n++) begin
                void'(new_packet(LOCAL, 0, dest_towards(0), 12));
            end
            wait_cycles(18);
            output_dying(LOCAL);
            ni_up = 0;
            wait_cycles(10);
            set_live(LOCAL, 0, 0);
            out_dying[LOCAL] = 0;
            for (int n = 0; n < 6; n++) begin
                void'(new_packet(2, n % NV, node_id, 2));
            end
            for (int v = 0; v < NV; v++) begin
                q_clear(TXQ + (LOCAL) * 2 + (v));
            end
            wait_cycles(200);
            for (int v = 0; v < NV; v++) begin
                rx_occ[LOCAL][v] = 0;
            end
            rx_hold[LOCAL] = 0;
            drain(20000, 1);
            checkpoint("local output down");
            ni_up = 1;
            set_live(LOCAL, 1, 6);
            wait_cycles(20);
            small_traffic("local output back");

            // The NI drops local_in_up with a full VC
            for (int k = 0; k < 4; k++) begin
                open_packet_down(LOCAL, (k + 1) % 2, k % 3);
            end
            for (int k = 0; k < 4; k++) begin
                open_packet_down(LOCAL, (k + 1) % 2, 2 * (k / 2), 1'b1);
            end

            // local_in_up low for one to six cycles, so that the NI comes back while the poisoned
            // tail is being written
            for (int k = 0; k < 12; k++) begin
                open_packet_down(LOCAL, k % 2, 2, 1'b1, 1 + k / 2);
            end

            // local_in_up low under packets for the NI
            ni_low_on_packet(4, 2, 1);
            ni_low_on_packet(16, 12, 2);
        endtask

        // A packet from N for the NI, with another behind it on the same VC. local_in_up is low for
        // cycles cycles from cycle at, counted from the head's cycle at the input pins. A packet that
        // the tile cuts reaches the NI in no word after the one registered at the first edge that
        // samples local_in_up low.
        task ni_low_on_packet(input int len, input int at, input int cycles);
            int     first;
            longint head_at;
            tx_pause_until[0] = cyc + 10;
            head_at = cyc + 11;
            first = new_packet(0, 1, node_id, len);
            void'(new_packet(0, 1, node_id, 2));
            ni_low_from = head_at + at;
            ni_low_until = head_at + at + cycles;
            wait_cycles(len + 60);
            wait_local_up();
            drain(20000, 1);
            if (p_t_head[first] != head_at) begin
                fail($sformatf("bench: head of packet %0d at %0d, planned %0d", first, p_t_head[first], head_at));
            end
            for (int id = first; id < first + 2; id++) begin
                if (p_dlv[id] > 0 && p_dlv[id] < p_len[id] && p_t_last[id] > ni_low_from + 2) begin
                    fail($sformatf("packet %0d cut by local_in_up low for %0d cycles: %0d of %0d flits reached the NI, the last %0d cycles after local_in_up fell",
                                   id, cycles, p_dlv[id], p_len[id], p_t_last[id] - ni_low_from));
                end
            end
            ni_low_from = -1;
            ni_low_until = -1;
            checkpoint($sformatf("local_in_up low for %0d cycles under a %0d-flit packet", cycles, len));
        endtask

        task test_random();
            rounds_cfg = 2;
            start_tile(TURN_XY, TURN_ALL);
            sb_ready_random = 1;
            for (int round = 0; round < 4; round++) begin
                for (int src = 0; src < 5; src++) begin
                    tx_rate[src] = 40 + $urandom_range(60);
                    for (int n = 0; n < 70; n++) begin
                        int id;
                        id = new_packet(src, $urandom_range(NV - 1), random_dest(src), 1 + $urandom_range(11));
                        if (src != LOCAL && $urandom_range(19) == 0) begin
                            p_upoison[id] = 1;
                        end
                    end
                end
                for (int k = 0; k < 8; k++) begin
                    int d;
                    d = $urandom_range(4);
                    rx_hold[d] = 1;
                    rx_rate[d] = 30 + $urandom_range(70);
                    wait_cycles(50 + $urandom_range(150));
                    rx_hold[d] = 0;
                end
                drain(30000, 1);
            end
            sb_ready_random = 0;
            for (int src = 0; src < 5; src++) begin
                tx_rate[src] = 100;
            end
            checkpoint("random traffic");
        endtask

        // ------------------------------------------------------------------------
        // Changeover faults
        // ------------------------------------------------------------------------
        // Fresh tile at epoch 1, node 4 in the middle of a mesh three nodes wide, with the links of
        // links UP and the others DOWN
        task changeover_setup(input logic [24:0] turn, input logic [3:0] links);
            changeover_program(turn);
            bring_up(links);
            wait_local_up();
        endtask

        // Fresh tile and link models, programmed, with every link DOWN
        task changeover_program(input logic [24:0] turn);
            pulse_reset(1'b1, 1'b1, 60.0, 0.0);
            wait_cycles(30);
            clear_queues();
            for (int d = 0; d < 4; d++) begin
                remote_on[d] = 0;
                peer_engine[d] = 0;
                flip_value[d] = -1;
                flip_after_tile[d] = 0;
                flip_hold[d] = 0;
                flip_after[d] = -1;
                nb_dead[d] = 0;
                nb_no_reply[d] = 0;
                nb_eager[d] = 0;
                nb_tr_early[d] = 0;
                nb_ahead[d] = 0;
                nb_bulk[d] = 0;
                nb_slow[d] = 0;
                sb_stall[d] = 0;
                credit_budget[d] = -1;
                tr_delay[d] = 2 + d;
                nb_last_tx[d] = sb_cyc;
                q_clear(TAGQ + d);
            end
            for (int src = 0; src < 5; src++) begin
                tx_rate[src] = 100;
            end
            retire_to_wait = 0;
            dist_loose = 0;
            proto_loose = 0;
            counters_loose = 0;
            mesh_width = 3;
            node_id_cfg = 4;
            dest_count_cfg = 4;
            rounds_cfg = 1;
            hb_period_cfg = 64;
            hb_miss_cfg = 4;
            program_tile(turn, turn);
        endtask

        // Waits until the engine has left the changeover to the epoch being built, then takes the
        // retirement as wait_retired does; ok is 0 after limit cycles
        task wait_rest(input int limit, output bit ok);
            longint start;
            start = cyc;
            ok = 0;
            while (cyc < start + limit) begin
                read_status();
                if (status[6:4] <= 3'd1 && !status[3] && status[15:8] == 8'(rec_epoch)) begin
                    ok = 1;
                    break;
                end
                wait_cycles(30);
            end
            if (!ok) begin
                fail($sformatf("changeover to epoch %0d did not end within %0d cycles, STATUS %h", rec_epoch, limit, status));
                return;
            end
            retire_to_wait = 1;
            wait_retired(4000);
            retire_to_wait = 0;
        endtask

        // Link d takes no part in the exchange that has just been prepared
        function void exclude_from_exchange(input int d);
            rec_live[d] = 0;
            fault_exp[d] = 0;
            mark_free[d] = 1;
            fill_replies();
        endfunction

        // Two packets per VC for every destination from every UP input, W only when asked
        task route_every_destination(input string what, input bit from_west);
            for (int src = 0; src < 5; src++) begin
                if ((src == 3 && !from_west) || (src < 4 && nb_state[src] != UP)) begin
                    continue;
                end
                for (int dest = 0; dest < dest_count; dest++) begin
                    if (src == LOCAL && dest == node_id) begin
                        continue;
                    end
                    for (int v = 0; v < NV; v++) begin
                        void'(new_packet(src, v, dest, 2));
                    end
                end
            end
            drain(20000, 1);
            checkpoint(what);
        endtask

        task expect_rest(input int epoch, input string what);
            read_status();
            if (status[6:4] != 3'd0 || status[3] || status[15:8] != 8'(epoch)) begin
                fail($sformatf("%0s: STATUS %h, expected IDLE at epoch %0d", what, status, epoch));
            end
            if (remote_on[3] && (remote_epoch[3] != epoch || remote_state[3] != ENGINE_IDLE)) begin
                fail($sformatf("%0s: W's neighbour at epoch %0d in state %0d, expected IDLE at epoch %0d",
                               what, remote_epoch[3], remote_state[3], epoch));
            end
        endtask

        // Mesh split heals with the tiles one epoch apart. W's neighbour built epoch 2 without the tile,
        // and both ends start a recomputation as the link comes UP. Its FAULT 3 reaches the tile
        // before the tile's release when ahead is set, else in the tile's rounds of epoch 2.
        task split_heals(input bit ahead);
            int first_error;
            int t;
            bit ok;
            changeover_setup(TURN_ADAPTIVE, 4'b0111);
            first_error = errors;
            remote_begin(3, 2);
            remote_vector_fill(3, 3, 4'b0000);
            remote_release_delay[3] = ahead ? 4 : -1;
            ahb_write(R_IRQ_STATUS, 32'h7);
            ahb_write(R_CMD, 32'h80);
            wait_links(4'b1000, UP, 4000);
            wait_irq(2000, "link W up");
            ahb_write(R_IRQ_STATUS, 32'h7);
            if (ahead) begin
                t = 0;
                while (remote_fault_epoch[3] != 3 && t < 2000) begin
                    wait_cycles(2);
                    t += 2;
                end
                if (remote_fault_epoch[3] != 3) begin
                    fail("bench: W's neighbour sent no FAULT 3");
                end
                wait_cycles(100);
                remote_no_flood[3] = 1;
            end

            // Epoch 2 without W
            prepare_recompute(-1);
            exclude_from_exchange(3);
            ahb_write(R_CMD, 32'h1);
            if (!ahead) begin
                t = 0;
                while (remote_tile_steps[3] == 0 && t < 3000) begin
                    wait_cycles(2);
                    t += 2;
                end
                if (remote_tile_steps[3] == 0) begin
                    fail("bench: the tile sent no DISTANCE of epoch 2 to W");
                end
                remote_release_at[3] = sb_cyc;
            end
            wait_rest(6000, ok);
            if (!ok || errors > first_error) begin
                return;
            end
            read_status();
            if (status[6:4] != 3'd1) begin
                fail($sformatf("engine not in WAIT for epoch 3 after FAULT 3 from W, STATUS %h", status));
            end
            wait_irq(2000, "FAULT 3 kept over epoch 2");
            ahb_write(R_IRQ_STATUS, 32'h7);
            route_every_destination("epoch 2 without W", 1'b0);

            // Epoch 3 with W, whose FAULT started it
            remote_no_flood[3] = 0;
            release_recompute(3);
            wait_rest(6000, ok);
            if (!ok || errors > first_error) begin
                return;
            end
            wait_cycles(200);
            expect_rest(3, "tiles one epoch apart");
            route_every_destination("epoch 3 with W", 1'b1);
        endtask

        // W comes UP around the retirement of epoch 2, which N's late TABLES_READY holds. Its neighbour,
        // still at epoch 1, releases delay sideband cycles after its link is UP. Sets in_change when
        // the link left DOWN in the changeover, retired when the tile had retired before.
        task late_fault(input int offset, input int delay, output bit in_change, output bit retired);
            int first_error;
            int t;
            bit ok;
            changeover_setup(TURN_ADAPTIVE, 4'b0111);
            first_error = errors;
            remote_begin(3, 1);
            remote_vector_fill(3, 2, 4'b1000);
            remote_vector_fill(3, 3, 4'b0000);
            remote_release_delay[3] = delay;
            tr_delay[0] = 1000000;

            // W's neighbour holds its sideband ready low from UP until just after its release, so that
            // its FAULT 2 leaves before the tile's repeated TABLES_READY reaches it
            remote_deaf[3] = 1;
            in_change = 0;
            retired = 0;
            release_recompute(-1);
            t = 0;
            while (!(rec_rounds_done && nb_tr_sent[1] && nb_tr_sent[2] && nb_tr_pend[0] && mark_known[1] && mark_known[2]
                     && out_mark[1] == {2{new_par[0]}} && out_mark[2] == {2{new_par[0]}}) && t < 4000) begin
                wait_cycles(4);
                t += 4;
            end
            if (t >= 4000) begin
                fail("bench: outputs E and S did not take the new parity");
                return;
            end
            wait_cycles(40);

            // N's TABLES_READY and the bring-up, offset cycles apart
            if (offset < 0) begin
                read_status();
                in_change = status[6:4] == 3'd5;
                ahb_write(R_CMD, 32'h80);
                wait_cycles(-offset);
                nb_tr_due[0] = sb_cyc;
                retired = !in_change;
            end else begin
                nb_tr_due[0] = sb_cyc;
                wait_cycles(offset < 4 ? 0 : offset - 4);
                read_status();
                in_change = status[6:4] == 3'd5;
                ahb_write(R_CMD, 32'h80);
                read_status();
                retired = status[6:4] != 3'd5;
                in_change = in_change && !retired;
            end
            tr_delay[0] = 2;
            wait_links(4'b1000, UP, 4000);
            wait_rest(8000, ok);
            if (!ok || errors > first_error) begin
                return;
            end
            wait_irq(2000, "link W up");

            // The neighbour's messages of its own release are in the tile
            t = 0;
            while ((remote_state[3] <= ENGINE_WAIT || q_size(SBQ + 3) > 0) && t < 3000) begin
                wait_cycles(4);
                t += 4;
            end
            wait_cycles(60);
            $display("[%0s] bring-up %0d cycles from N's TABLES_READY, release %0d sideband cycles after UP: link left DOWN %0s; FAULT %0d from W, %0d DISTANCE of W's neighbour moved for epoch %0d",
                     test_name, offset, delay, in_change ? "in the changeover" : (retired ? "after retirement" : "at retirement"),
                     remote_fault_epoch[3], remote_moved_count[3], remote_moved_epoch[3]);
            ahb_write(R_IRQ_STATUS, 32'h7);
            release_recompute(-1);
            wait_rest(8000, ok);
            if (!ok || errors > first_error) begin
                return;
            end
            wait_cycles(200);
            expect_rest(3, "link W up at the retirement of epoch 2");
            route_every_destination($sformatf("epoch 3 after W came up %0d cycles from N's TABLES_READY", offset), 1'b1);
        endtask

        task late_fault_sweep();
            int  offsets [6];
            bit  in_change;
            bit  retired;
            int  seen_change;
            int  seen_retired;
            offsets = '{-20, 0, 12, 15, 18, 60};
            seen_change = 0;
            seen_retired = 0;
            for (int k = 0; k < 6; k++) begin
                late_fault(offsets[k], 2 + k % 3, in_change, retired);
                seen_change += in_change;
                seen_retired += retired;
            end
            if (seen_change == 0 || seen_retired == 0) begin
                fail($sformatf("bench: W left DOWN in the changeover %0d times and after retirement %0d times",
                               seen_change, seen_retired));
            end
        endtask

        // Every turn bit set on the tile and its neighbours. E's neighbour changes its marker only after
        // the tile's marker to it, as its own outputs feed back to it through its part of the mesh.
        task uturn_changeover();
            int first_error;
            bit ok;
            changeover_setup(TURN_ALL, 4'b1111);
            first_error = errors;
            flip_after_tile[1] = 1;
            for (int src = 0; src < 5; src++) begin
                tx_rate[src] = 60;
                for (int n = 0; n < 30; n++) begin
                    void'(new_packet(src, $urandom_range(NV - 1), random_dest(src), 1 + $urandom_range(4)));
                end
            end
            wait_cycles(150);
            release_recompute(-1);
            wait_rest(20000, ok);
            if (!ok || errors > first_error) begin
                flip_after_tile[1] = 0;
                return;
            end
            for (int src = 0; src < 5; src++) begin
                tx_rate[src] = 100;
            end
            drain(20000, 1);
            checkpoint("changeover with every turn bit set");
            release_recompute(-1);
            wait_rest(20000, ok);
            flip_after_tile[1] = 0;
            if (!ok) begin
                return;
            end
            expect_rest(3, "second changeover with every turn bit set");
            small_traffic("after two changeovers with every turn bit set");
        endtask

        // W comes UP in the changeover to epoch 2, after outputs E and S took parity 0, while N's
        // TABLES_READY is late. W's neighbour has not written epoch 2 yet, so its packets are of
        // epoch 1, for destinations that epoch 1 routes through E or S.
        task old_heads();
            int first_error;
            bit ok;
            int first;
            int t;
            int left;
            changeover_setup(TURN_ADAPTIVE, 4'b0111);
            first_error = errors;
            remote_begin(3, 1);
            remote_state[3] = ENGINE_RUN;
            remote_target[3] = 2;
            remote_write_hold[3] = 1;
            remote_release_delay[3] = -1;
            tr_delay[0] = 1000000;
            for (int src = 0; src < 5; src++) begin
                if (src == 3) begin
                    continue;
                end
                tx_rate[src] = 25;
                for (int n = 0; n < 50; n++) begin
                    void'(new_packet(src, $urandom_range(NV - 1), random_dest(src), 1 + $urandom_range(3)));
                end
            end
            wait_cycles(100);
            release_recompute(-1);
            t = 0;
            while (!(mark_known[1] && mark_known[2] && out_mark[1] == {2{new_par[0]}} && out_mark[2] == {2{new_par[0]}})
                   && t < 4000) begin
                wait_cycles(4);
                t += 4;
            end
            read_status();
            if (t >= 4000 || status[6:4] != 3'd5) begin
                fail($sformatf("bench: outputs E and S did not take the new parity in the changeover, STATUS %h", status));
                return;
            end
            if (tbl_allowed[cur_par][3][2] != 5'b00011 || tbl_allowed[cur_par][3][3] != 5'b00101) begin
                fail($sformatf("bench: epoch 1 routes W's heads for 2 and 3 to %b and %b", tbl_allowed[cur_par][3][2],
                               tbl_allowed[cur_par][3][3]));
            end

            // Old heads from W
            first = n_pkts;
            for (int k = 0; k < 6; k++) begin
                void'(new_packet(3, k % NV, 2, 2));
                void'(new_packet(3, k % NV, 3, 2));
            end
            ahb_write(R_CMD, 32'h80);
            wait_links(4'b1000, UP, 4000);
            t = 0;
            while (queued(3) > 0 && t < 3000) begin
                wait_cycles(4);
                t += 4;
            end
            wait_cycles(100);

            // Its write, then N's TABLES_READY
            remote_write_hold[3] = 0;
            nb_tr_due[0] = sb_cyc;
            tr_delay[0] = 2;
            wait_rest(8000, ok);
            if (!ok) begin
                return;
            end
            for (int src = 0; src < 5; src++) begin
                tx_rate[src] = 100;
            end
            drain(20000, 1);
            left = 0;
            for (int id = first; id < first + 12; id++) begin
                if (p_out[id] >= 0) begin
                    left++;
                end
            end
            $display("[%0s] W's heads of epoch 1: %0d of 12 left the tile", test_name, left);
            checkpoint("old heads on W, which came UP in the changeover");
        endtask

        // W's neighbour is at epoch 4 when the link comes UP. It is released first, sends FAULT 5 and
        // builds epoch 5 without the tile, so its marker takes parity 1, which the tile's epoch 2 never
        // has. The tile holds W apart, so its changeover to epoch 2 must end without W's marker, and
        // W's heads of parity 1 in the changeover are discarded.
        task apart_marker();
            int          first_error;
            int          first;
            int          t;
            bit          ok;
            logic [31:0] r;
            changeover_setup(TURN_ADAPTIVE, 4'b0111);
            first_error = errors;
            remote_begin(3, 4);
            remote_release_delay[3] = -1;
            ahb_write(R_IRQ_STATUS, 32'h7);
            ahb_write(R_CMD, 32'h80);
            wait_links(4'b1000, UP, 4000);
            wait_irq(2000, "link W up");
            ahb_write(R_IRQ_STATUS, 32'h7);
            t = 0;
            while (remote_state[3] != ENGINE_WAIT && t < 2000) begin
                wait_cycles(4);
                t += 4;
            end
            if (remote_state[3] != ENGINE_WAIT || remote_target[3] != 5) begin
                fail($sformatf("bench: W's neighbour in state %0d towards epoch %0d after the link came UP",
                               remote_state[3], remote_target[3]));
                return;
            end

            // Its release: FAULT 5, then epoch 5 without the tile
            remote_push(3, {M_FAULT, 4'h0, 8'd5}, 0);
            remote_member[3] = 0;
            remote_sent[3] = 0;
            remote_got[3] = 0;
            remote_others_at[3] = sb_cyc + remote_others_time[3];
            remote_state[3] = ENGINE_RUN;
            t = 0;
            while (!(remote_state[3] == ENGINE_IDLE && remote_epoch[3] == 5 && nb_mark[3] == 2'b11
                     && q_size(SBQ + 3) == 0) && t < 4000) begin
                wait_cycles(4);
                t += 4;
            end
            if (t >= 4000) begin
                fail($sformatf("bench: W's neighbour did not reach epoch 5 with marker 11, state %0d epoch %0d marker %b",
                               remote_state[3], remote_epoch[3], nb_mark[3]));
                return;
            end
            wait_cycles(100);
            ahb_read(R_PROTOCOL, r);
            if (r[15:0] == 0) begin
                fail("FAULT 5 from W, three epochs ahead of the exchange, not counted in PROTOCOL_ERRORS");
            end
            ahb_write(R_PROTOCOL, 0);

            // Epoch 2 with N, E and S, and old traffic from them in the changeover
            for (int src = 0; src < 5; src++) begin
                if (src == 3) begin
                    continue;
                end
                tx_rate[src] = 25;
                for (int n = 0; n < 30; n++) begin
                    void'(new_packet(src, $urandom_range(NV - 1), random_dest(src), 1 + $urandom_range(3)));
                end
            end
            wait_cycles(100);
            flip_hold[0] = 1;
            prepare_recompute(-1);
            exclude_from_exchange(3);
            ahb_write(R_CMD, 32'h1);

            // Heads of parity 1 from W while N's marker holds the changeover open
            wait_switched(20000);
            read_status();
            if (status[6:4] != 3'd5) begin
                fail($sformatf("bench: changeover to epoch 2 not active with N's marker held, STATUS %h", status));
            end
            old_void[3] = 1;
            first = n_pkts;
            for (int k = 0; k < 12; k++) begin
                void'(new_packet(3, k % NV, k % dest_count, 2));
            end
            t = 0;
            while (queued(3) > 0 && t < 3000) begin
                wait_cycles(4);
                t += 4;
            end
            wait_cycles(100);
            for (int id = first; id < first + 12; id++) begin
                if (p_sent[id] != p_len[id] || p_epoch[id] != 1) begin
                    fail($sformatf("bench: W's packet %0d of epoch parity %0d sent %0d of %0d flits", id, p_epoch[id],
                                   p_sent[id], p_len[id]));
                end
            end
            flip_hold[0] = 0;

            // 20000 cycles, over twice the bound of any other changeover here
            wait_rest(20000, ok);
            for (int src = 0; src < 5; src++) begin
                tx_rate[src] = 100;
            end
            if (!ok) begin
                return;
            end
            for (int id = first; id < first + 12; id++) begin
                if (p_out[id] >= 0) begin
                    fail($sformatf("head %0d of parity 1 from W, which is apart, left on output %0d", id, p_out[id]));
                end
            end
            if (remote_tile_steps[3] != 0) begin
                fail($sformatf("%0d DISTANCE of epoch 2 sent to W, which is apart", remote_tile_steps[3]));
            end
            read_status();
            if (status[6:4] != 3'd0 || status[3] || status[15:8] != 8'd2) begin
                fail($sformatf("STATUS %h after the changeover with W apart, expected IDLE at epoch 2", status));
            end
            if (nb_mark[3] != 2'b11) begin
                fail($sformatf("bench: W's neighbour changed its marker to %b", nb_mark[3]));
            end
            if (errors > first_error) begin
                return;
            end
            route_every_destination("epoch 2 with W apart", 1'b0);
        endtask

        // Epoch 1 routes every destination to W. W goes DOWN, epoch 2 is built without it, and W comes
        // UP in the changeover while N still holds the marker of epoch 1. N's old packets then leave
        // on W, and each must leave before W's marker takes parity 0.
        task down_output();
            int first_error;
            int first;
            bit ok;
            changeover_program(TURN_ADAPTIVE);
            first_error = errors;

            // Epoch 1, with W's neighbour at distance 0 from every destination and the others at 200
            ahb_write(R_CMD, 32'hF0);
            wait_links(4'hF, UP, 20000);
            ahb_write(R_IRQ_STATUS, 32'h7);
            prepare_recompute(-1);
            for (int dest = 0; dest < dest_count; dest++) begin
                for (int d = 0; d < 4; d++) begin
                    reply[d][dest] = d == 3 ? 0 : 200;
                end
            end
            ahb_write(R_CMD, 32'h1);
            wait_retired(60000);
            wait_local_up();
            for (int src = 0; src < 5; src++) begin
                for (int dest = 0; dest < dest_count; dest++) begin
                    if (src != 3 && tbl_allowed[cur_par][src][dest] != 5'b01000) begin
                        fail($sformatf("bench: epoch 1 routes input %0d's heads for %0d to %b", src, dest,
                                       tbl_allowed[cur_par][src][dest]));
                    end
                end
            end
            if (errors > first_error) begin
                return;
            end

            // W DOWN, then the release once the tile has drained
            silence(3);
            wait_irq(6000, "link W down");
            wait_links(4'b1000, DOWN, 4000);
            set_live(3, 0, 10);
            nb_leave(3, DOWN);
            ahb_write(R_IRQ_STATUS, 32'h7);
            drain(20000, 1);
            checkpoint("W DOWN before the changeover");
            flip_hold[0] = 1;
            release_recompute(-1);
            wait_switched(20000);
            wait_cycles(100);
            read_status();
            if (status[6:4] != 3'd5) begin
                fail($sformatf("bench: changeover to epoch 2 not active with N's marker held, STATUS %h", status));
                flip_hold[0] = 0;
                return;
            end

            // W UP in the changeover, then twenty old packets from N
            revive(3);
            first = n_pkts;
            for (int k = 0; k < 20; k++) begin
                void'(new_packet(0, k % NV, k % dest_count, 1 + k % 4));
            end
            drain(20000, 1);
            for (int id = first; id < first + 20; id++) begin
                if (p_out[id] != 3 || !p_closed[id] || p_dlv[id] != p_len[id]) begin
                    fail($sformatf("packet %0d of epoch 1 from N: %0d of %0d flits left on output %0d, expected all on W",
                                   id, p_dlv[id], p_len[id], p_out[id]));
                end else if (new_mark_at[3][p_vc[id]] >= 0 && p_t_tail[id] >= new_mark_at[3][p_vc[id]]) begin
                    fail($sformatf("packet %0d of epoch 1 from N left W VC %0d at cycle %0d, after W's marker took parity %0d at %0d",
                                   id, p_vc[id], p_t_tail[id], new_par, new_mark_at[3][p_vc[id]]));
                end
            end

            // The changeover waits for N's marker, then ends
            read_status();
            if (status[6:4] != 3'd5 || !status[3]) begin
                fail($sformatf("changeover to epoch 2 ended while N still held the marker of epoch 1, STATUS %h", status));
            end
            flip_hold[0] = 0;
            wait_rest(8000, ok);
            if (!ok) begin
                return;
            end
            for (int v = 0; v < NV; v++) begin
                if (new_mark_at[3][v] < 0 || mark_rx_cyc[0][v] < 0 || new_mark_at[3][v] < mark_rx_cyc[0][v]) begin
                    fail($sformatf("output W VC %0d took parity %0d at cycle %0d, N delivered its marker at %0d",
                                   v, cur_par, new_mark_at[3][v], mark_rx_cyc[0][v]));
                end
            end
            checkpoint("old packets on W, which came UP in the changeover");
        endtask

        task test_changeover();
            string which;
            string base;
            base = test_name;
            if (!$value$plusargs("case=%s", which)) begin
                which = "all";
            end
            if (which == "all" || which == "split_heals") begin
                test_name = {base, ".split_heals"};
                split_heals(1'b1);
                split_heals(1'b0);
            end
            if (which == "all" || which == "late_fault") begin
                test_name = {base, ".late_fault"};
                late_fault_sweep();
            end
            if (which == "all" || which == "uturn") begin
                test_name = {base, ".uturn"};
                uturn_changeover();
            end
            if (which == "all" || which == "old_heads") begin
                test_name = {base, ".old_heads"};
                old_heads();
            end
            if (which == "all" || which == "apart_marker") begin
                test_name = {base, ".apart_marker"};
                apart_marker();
            end
            if (which == "all" || which == "down_output") begin
                test_name = {base, ".down_output"};
                down_output();
            end
            test_name = base;
        endtask

        // ------------------------------------------------------------------------
        // Main sequence
        // ------------------------------------------------------------------------
        task run();
            $timeformat(-9, 1, " ns", 0);
            if (!$value$plusargs("test=%s", test_name)) begin
                test_name = "workload";
            end
            seed = 1;
            trace = $test$plusargs("trace");
            void'($value$plusargs("seed=%d", seed));
            void'($urandom(seed));

            // Self-check of the CRC against the interface constants
            if (link_crc(1'b0, 1'b0, 2'b00, '0) != 16'h3ACA || link_crc(1'b1, 1'b1, 2'b11, '1) != 16'h3BA7) begin
                fail("bench CRC differs from the interface constants");
            end

            // Resets of at least 40 ns with both clocks running
            #(60.0);
            vif.sb_rst_n = 1'b1;
            sb_rst_rise_sb = sb_cyc;
            #(1.7);
            vif.fabric_rst_n = 1'b1;
            fab_rst_rise_cyc = cyc;
            fab_rst_rise_sb = sb_cyc;
            hb_check_from = sb_cyc + 2 * 64 + 40;
            wait_cycles(8);

            case (test_name)
                "workload":     test_workload();
                "latency":      test_latency();
                "queued":       test_queued();
                "crc_errors":   test_crc_errors();
                "link_down":    test_link_down();
                "epochs": begin
                    test_epochs();
                    test_changeover();
                end
                "changeover":   test_changeover();
                "fabric_reset": test_fabric_reset();
                "sb_reset":     test_sb_reset();
                "resets":       test_resets();
                "registers":    test_registers();
                "dead_output":  test_dead_output();
                "random":       test_random();
                default:        fail($sformatf("unknown test %0s", test_name));
            endcase
            wait_cycles(20);
            finish_run();
        endtask

    endclass

endpackage
