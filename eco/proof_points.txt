# ------------------------------------------------------------------------------
# proof_points.txt : points left unproved by the equivalence check
# ------------------------------------------------------------------------------
# Generated, do not edit. points.txt of the sign-off's equiv check, run on the
# routed release with the edits applied that derive_patch.py made without
# rewiring and without whole cones, against the ECO's synthesis
# (build/eco/flow/1_synth.v):
#   signoff run CONFIG --only equiv -j 4 --out DIR
# CONFIG is signoff/jfe_chip_eco.toml with files.odb naming the database that
# eco/apply_edits.tcl edits, written as DEF and read into a database with the
# platform's LEF views. Each point's sink gets its whole cone from the new
# synthesis (derive_patch.py --full-cone).
differs macros u_core.u_applet0.u_macro/A_ADDR[0]
differs macros u_core.u_applet0.u_macro/A_ADDR[1]
differs macros u_core.u_applet0.u_macro/A_ADDR[2]
differs macros u_core.u_applet0.u_macro/A_ADDR[3]
differs macros u_core.u_applet0.u_macro/A_ADDR[4]
differs macros u_core.u_applet0.u_macro/A_ADDR[5]
differs macros u_core.u_applet0.u_macro/A_ADDR[6]
differs macros u_core.u_applet0.u_macro/A_ADDR[7]
differs macros u_core.u_applet0.u_macro/A_ADDR[8]
differs macros u_core.u_applet0.u_macro/A_ADDR[9]
differs macros u_core.u_applet1.u_macro/A_ADDR[0]
differs macros u_core.u_applet1.u_macro/A_ADDR[1]
differs macros u_core.u_applet1.u_macro/A_ADDR[2]
differs macros u_core.u_applet1.u_macro/A_ADDR[3]
differs macros u_core.u_applet1.u_macro/A_ADDR[4]
differs macros u_core.u_applet1.u_macro/A_ADDR[5]
differs macros u_core.u_applet1.u_macro/A_ADDR[6]
differs macros u_core.u_applet1.u_macro/A_ADDR[7]
differs macros u_core.u_applet1.u_macro/A_ADDR[8]
differs macros u_core.u_applet1.u_macro/A_ADDR[9]
differs macros u_core.u_data0.u_macro/A_MEN
differs macros u_core.u_data1.u_macro/A_MEN
differs registers u_core.u_decode.ex_alu_op[0]
differs registers u_core.u_decode.ex_cond_kind[0]
differs registers u_core.u_decode.ex_dst_id[2]
differs registers u_core.u_decode.ex_dst_id[5]
differs registers u_core.u_decode.ex_dst_id[6]
differs registers u_core.u_decode.ex_dst_id[7]
differs registers u_core.u_decode.ex_imm[10]
differs registers u_core.u_decode.ex_imm[14]
differs registers u_core.u_decode.ex_imm[17]
differs registers u_core.u_decode.ex_imm[20]
differs registers u_core.u_decode.ex_imm[25]
differs registers u_core.u_decode.ex_imm[26]
differs registers u_core.u_decode.ex_imm[27]
differs registers u_core.u_decode.ex_imm[28]
differs registers u_core.u_decode.ex_imm[7]
differs registers u_core.u_decode.ex_jal
differs registers u_core.u_decode.ex_jalr
differs registers u_core.u_decode.ex_java_target[10]
differs registers u_core.u_decode.ex_java_target[1]
differs registers u_core.u_decode.ex_op1[10]
differs registers u_core.u_decode.ex_op1[14]
differs registers u_core.u_decode.ex_op1[15]
differs registers u_core.u_decode.ex_op1[17]
differs registers u_core.u_decode.ex_op1[20]
differs registers u_core.u_decode.ex_op1[22]
differs registers u_core.u_decode.ex_op1[29]
differs registers u_core.u_decode.ex_op1[30]
differs registers u_core.u_decode.ex_op1[31]
differs registers u_core.u_decode.ex_op1[3]
differs registers u_core.u_decode.ex_op1[4]
differs registers u_core.u_decode.ex_op1[9]
differs registers u_core.u_decode.ex_op1_id[8]
differs registers u_core.u_decode.ex_op2[0]
differs registers u_core.u_decode.ex_op2[13]
differs registers u_core.u_decode.ex_op2[17]
differs registers u_core.u_decode.ex_op2[19]
differs registers u_core.u_decode.ex_op2[1]
differs registers u_core.u_decode.ex_op2[21]
differs registers u_core.u_decode.ex_op2[22]
differs registers u_core.u_decode.ex_op2[24]
differs registers u_core.u_decode.ex_op2[26]
differs registers u_core.u_decode.ex_op2[31]
differs registers u_core.u_decode.ex_op2[4]
differs registers u_core.u_decode.ex_op2[5]
differs registers u_core.u_decode.ex_op2[8]
differs registers u_core.u_decode.ex_op2_id[1]
differs registers u_core.u_decode.ex_pc[11]
differs registers u_core.u_decode.ex_pc[13]
differs registers u_core.u_decode.ex_pc[14]
differs registers u_core.u_decode.ex_pc[18]
differs registers u_core.u_decode.ex_pc[19]
differs registers u_core.u_decode.ex_pc[25]
differs registers u_core.u_decode.ex_pc[2]
differs registers u_core.u_decode.ex_pc[4]
differs registers u_core.u_decode.ex_pc[7]
differs registers u_core.u_fetch_queue.queue_pd[169]
differs registers u_core.u_fetch_queue.queue_pd[189]
differs registers u_core.u_fold_decoder.uop[116]
differs registers u_core.u_fold_decoder.uop[117]
differs registers u_core.u_fold_decoder.uop[118]
differs registers u_core.u_fold_decoder.uop[119]
differs registers u_core.u_fold_decoder.uop[42]
differs registers u_core.u_fold_decoder.uop[43]
differs registers u_core.u_memory_stage.applet_bank_q
differs registers u_core.u_stack_cache.bottom[1]
differs registers u_core.u_stack_cache.count[0]
differs registers u_core.u_stack_cache.count[1]
differs registers u_core.u_stack_cache.count[2]
differs registers u_core.u_stack_cache.count[3]
differs registers u_core.u_stack_cache.count[4]
differs registers u_core.u_stack_cache.jsp[0]
differs registers u_core.u_stack_cache.jsp[1]
differs registers u_core.u_stack_cache.jsp[2]
differs registers u_core.u_stack_cache.jsp[3]
differs registers u_core.u_stack_cache.jsp[4]
differs registers u_core.u_stack_cache.jsp[5]
differs registers u_core.u_stack_cache.jsp[6]
differs registers u_core.u_stack_cache.jsp[7]
differs registers u_core.u_stack_cache.jsp[8]
differs registers u_core.u_stack_cache.jsp[9]
differs registers u_core.u_stack_cache.sm_wdata[31]
differs registers u_core.u_stack_cache.su_result[31]
differs registers u_core.u_stack_cache.top_reg_index[0]
differs registers u_core.u_stack_cache.top_reg_index[1]
differs registers u_core.u_stack_cache.top_reg_index[2]
differs registers u_core.u_stack_cache.top_reg_index[3]
differs registers u_core.u_stack_cache.top_reg_index[4]
