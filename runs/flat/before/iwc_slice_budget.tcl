# Slice boundary budget in ps, counted from the mean clock arrival at the
# registers. The first split gives each side of the boundary half of the
# 1176 ps period. The same table holds for all eight slice instances.
set slice_budget {
    ib_valid         input   588
    ib_beat          input   588
    ib_data*         input   588
    ib_addr*         input   588
    ib_sig*          input   588
    ib_credit        output  588
    ob_req*          output  588
    ob_gnt*          input   588
    ob_valid         output  588
    ob_beat          output  588
    ob_port          output  588
    ob_data*         output  588
    ob_addr*         output  588
    ob_sig*          output  588
    ob_accept*       input   588
    fb_valid         input   588
    fb_sig*          input   588
    fb_used          input   588
    fb_credit        output  588
    cfg_predict_en   input   588
    cfg_dead_thresh* input   588
    cfg_flush        input   588
    st_init_busy     output  588
    st_flush_done    output  588
    rst_core_n       input   588
    scan_en          input   588
    scan_in*         input   588
    scan_out*        output  588
}
