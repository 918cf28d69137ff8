# Slice boundary budget in ps: the top's share of the 1176 ps period, as
# input or output delay from the mean clock arrival at the registers. The
# first split gave each side 588 ps. This table is the one revision, from the
# first flat timing run, with each port's flat slack split evenly between the
# two sides (runs/flat/rebudget.csv). The same table holds for all eight slice
# instances.
set slice_budget {
    ib_valid         input   595
    ib_beat          input   595
    ib_data*         input   625
    ib_addr*         input   630
    ib_sig*          input   600
    ib_credit        output  540
    ob_req*          output  600
    ob_gnt*          input   605
    ob_valid         output  690
    ob_beat          output  730
    ob_port          output  535
    ob_data*         output  650
    ob_addr*         output  775
    ob_sig*          output  605
    ob_accept*       input   625
    fb_valid         input   600
    fb_sig*          input   665
    fb_used          input   645
    fb_credit        output  590
    cfg_predict_en   input   650
    cfg_dead_thresh* input   680
    cfg_flush        input   675
    st_init_busy     output  610
    st_flush_done    output  595
    rst_core_n       input   700
    scan_en          input   588
    scan_in*         input   860
    scan_out*        output  790
}
