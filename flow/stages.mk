# Our hook scripts and constraints as prerequisites of the ORFS stages that read them

$(RESULTS_DIR)/2_1_floorplan.odb: $(POST_FLOORPLAN_TCL)
$(RESULTS_DIR)/2_4_floorplan_pdn.odb: $(POST_PDN_TCL)
$(RESULTS_DIR)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(FLOW_DIR)/scan_common.tcl
$(RESULTS_DIR)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL) $(wildcard $(PAMPLONITA_SDC_DIR)/*.sdc) $(FLOW_DIR)/layer_rc.tcl
# The hold margins by class are set in the design configuration.
$(RESULTS_DIR)/4_1_cts.odb: $(DESIGN_CONFIG) $(PRE_CTS_TCL) $(POST_CTS_TCL) $(PAMPLONITA_SDC) $(FLOW_DIR)/scan_restitch.tcl $(FLOW_DIR)/scan_common.tcl $(FLOW_DIR)/hold_repair.tcl
$(RESULTS_DIR)/5_1_grt.odb: $(DESIGN_CONFIG) $(PRE_GLOBAL_ROUTE_TCL) $(FLOW_DIR)/hold_repair.tcl
$(LOG_DIR)/6_report.log: $(PRE_FINAL_REPORT_TCL)
