# the port groups of the partitions' constraints: group, direction, port patterns
set port_groups {
  dir_bank {
    none input {clk scan_en}
    reset input {rst_n bank_id*}
    channel input {req_valid req_port req_data* rsp_credit snp_credit ack_valid ack_data*}
    channel output {rsp_valid rsp_late rsp_port rsp_data* vhit_valid vhit_port sched_free sched_stop init_done snp_valid snp_data* mh_valid mh_data*}
    pool input {pq_credit pr_valid pr_data*}
    pool output {pq_valid pq_data* rcl_valid rcl_data*}
    scan input {scan_in*}
    scan output {scan_out*}
  }
  dir_pool {
    none input {clk scan_en}
    reset input {rst_n}
    channel input {req_valid req_port req_data* snp_credit ack_valid ack_data*}
    channel output {rsp_valid rsp_port rsp_data* snp_valid snp_data* pool_hold init_done}
    relay input {rcl_valid* rcl_data*}
    relay output {pr_valid* pr_data*}
    lanes input {pq0_valid pq0_bank* pq0_data* pq1_valid pq1_bank* pq1_data*}
    vector output {vrsp_valid* vrsp_port* vrsp_data*}
    scan input {scan_in*}
    scan output {scan_out*}
  }
}
