// APB3 register slave with the commit handshake into the core clock.
module puffin_apb (
    input  wire        pclk,
    input  wire        rst_apb_n,
    input  wire [11:0] paddr,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [31:0] pwdata,
    output reg  [31:0] prdata,
    output reg         pready,
    output reg         pslverr,
    input  wire        clk,
    input  wire        rst_core_n,
    input  wire        scan_en,
    output reg  [24:0] pending_set
);

    localparam [23:0] ID_PART       = 24'h505601;
    localparam [6:0]  WIDTH_RESET   = 7'd120;
    localparam [6:0]  HEIGHT_RESET  = 7'd68;
    localparam [24:0] PENDING_RESET = {10'd0, HEIGHT_RESET, 1'b0, WIDTH_RESET};

    // REVISION
    // The low byte of ID counts functional revisions and is set by the
    // metal layers of the kit wrapper.
    wire [7:0] revision;

    puffin_revision u_revision (
        .revision (revision)
    );

    // ADDRESS DECODE
    wire sel_id     = (paddr == 12'h000);
    wire sel_size   = (paddr == 12'h004);
    wire sel_coding = (paddr == 12'h008);
    wire sel_commit = (paddr == 12'h010);
    wire mapped     = sel_id | sel_size | sel_coding | sel_commit;

    // HANDSHAKE STATE (pclk side)
    reg  commit_start;                      // holding registers loaded, request next
    reg  req;
    reg  replay;                            // core was reset while a commit was open
    wire ack_seen;
    wire core_up;
    reg  ack;                               // clk domain
    wire busy = commit_start | req | ack_seen | replay;

    // ACCESS CONTROL
    wire access      = psel & penable;
    wire hold_commit = pwrite & sel_commit & busy;
    wire respond     = access & ~pready & ~hold_commit;
    wire size_we     = respond & pwrite & sel_size;
    wire coding_we   = respond & pwrite & sel_coding;
    wire commit_go   = respond & pwrite & sel_commit & pwdata[0];

    // REGISTER FILE
    reg  [6:0] width;
    reg  [6:0] height;
    reg  [1:0] ac_luma;
    reg  [1:0] ac_chroma;
    reg  [1:0] ac_inter;
    reg        dc_set;
    reg        level_code;
    reg  [6:0] hold_width;
    reg  [6:0] hold_height;
    reg  [1:0] hold_ac_luma;
    reg  [1:0] hold_ac_chroma;
    reg  [1:0] hold_ac_inter;
    reg        hold_dc_set;
    reg        hold_level_code;
    wire       gclk;

    // The gate is held open during reset. A two-state simulator that starts
    // with the reset already low sees no reset edge, so these registers would
    // otherwise never take their reset values there.
    puffin_clock_gate u_cg (
        .clk         (pclk),
        .enable      (size_we | coding_we | commit_go | ~rst_apb_n),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    always @(posedge gclk or negedge rst_apb_n) begin
        if (!rst_apb_n) begin
            width     <= WIDTH_RESET;
            height    <= HEIGHT_RESET;
            ac_luma   <= 2'd0;
            ac_chroma <= 2'd0;
            ac_inter  <= 2'd0;
            dc_set    <= 1'b0;
            level_code <= 1'b0;
        end else begin
            if (size_we) begin
                width  <= pwdata[6:0];
                height <= pwdata[22:16];
            end
            if (coding_we) begin
                ac_luma   <= pwdata[1:0];
                ac_chroma <= pwdata[5:4];
                ac_inter  <= pwdata[9:8];
                dc_set    <= pwdata[12];
                level_code <= pwdata[16];
            end
        end
    end

    // The holding registers have no reset, so an APB reset cannot change a
    // set that the core is about to copy.
    always @(posedge gclk) begin
        if (commit_go) begin
            hold_width     <= width;
            hold_height    <= height;
            hold_ac_luma   <= ac_luma;
            hold_ac_chroma <= ac_chroma;
            hold_ac_inter  <= ac_inter;
            hold_dc_set    <= dc_set;
            hold_level_code <= level_code;
        end
    end

    // READ DATA AND RESPONSE
    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (sel_id)
            read_value = {ID_PART, revision};
        if (sel_size)
            read_value = {9'd0, height, 9'd0, width};
        if (sel_coding)
            read_value = {15'd0, level_code, 3'd0, dc_set, 2'd0, ac_inter, 2'd0, ac_chroma, 2'd0, ac_luma};
        if (sel_commit)
            read_value = {31'd0, busy};
    end

    always @(posedge pclk or negedge rst_apb_n) begin
        if (!rst_apb_n) begin
            pready       <= 1'b0;
            pslverr      <= 1'b0;
            prdata       <= 32'd0;
            commit_start <= 1'b0;
        end else begin
            pready       <= respond;
            pslverr      <= respond & ~mapped;
            commit_start <= commit_go;
            if (respond & ~pwrite)
                prdata <= read_value;
        end
    end

    // REQUEST SIDE
    // The request, the replay flag and the acknowledge synchronizer are reset
    // only while both resets are asserted. An APB reset alone must leave an
    // open commit running, and a core reset alone must not close it.
    wire rst_handshake_n = rst_apb_n | rst_core_n;

    puffin_sync u_ack_sync (
        .clk   (pclk),
        .rst_n (rst_handshake_n),
        .d     (ack),
        .q     (ack_seen)
    );

    // Low from the start of a core reset until two pclk edges after its end.
    puffin_sync u_core_seen (
        .clk   (pclk),
        .rst_n (rst_core_n),
        .d     (1'b1),
        .q     (core_up)
    );

    // A core reset during an open commit clears the copy in the core, so the
    // request is raised once more after the reset with the same holding
    // registers. Any acknowledge seen after the reset has served it.
    always @(posedge pclk or negedge rst_handshake_n) begin
        if (!rst_handshake_n) begin
            req    <= 1'b0;
            replay <= 1'b0;
        end else begin
            if (!core_up && (req || ack_seen || replay))
                replay <= 1'b1;
            else if (core_up && ack_seen)
                replay <= 1'b0;

            if (ack_seen)
                req <= 1'b0;
            else if (commit_start)
                req <= 1'b1;
            else if (replay && core_up && !req)
                req <= 1'b1;
        end
    end

    // CORE SIDE
    wire req_seen;
    wire take = req_seen & ~ack;

    puffin_sync u_req_sync (
        .clk   (clk),
        .rst_n (rst_core_n),
        .d     (req),
        .q     (req_seen)
    );

    always @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n)
            ack <= 1'b0;
        else
            ack <= req_seen;
    end

    // The pending set is clocked only when a commit is taken, and during the
    // core reset so that a reset held from the start loads it.
    wire pending_clk;

    puffin_clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (take | ~rst_core_n),
        .test_enable (scan_en),
        .gclk        (pending_clk)
    );

    always @(posedge pending_clk or negedge rst_core_n) begin
        if (!rst_core_n)
            pending_set <= PENDING_RESET;
        else
            pending_set <= {hold_dc_set, hold_level_code, 1'b0, hold_ac_inter, hold_ac_chroma, hold_ac_luma,
                            1'b0, hold_height, 1'b0, hold_width};
    end

endmodule
