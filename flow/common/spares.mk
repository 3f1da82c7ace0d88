# Spare cell clusters of both levels (flow/common/spare_cells.tcl, doc/spec.rst, Spare cells).
# A cluster is one tie cell and 17 spares, 56.64 um of row, 214.10 um2, in three rows.
export SPARE_TIE_CELL = sg13g2_tielo
export SPARE_CLUSTER_CELLS = sg13g2_sdfrbpq_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 \
  sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_buf_2 sg13g2_mux2_1 sg13g2_xor2_1 \
  sg13g2_xnor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_a22oi_1 sg13g2_tiehi \
  sg13g2_antennanp sg13g2_antennanp
export SPARE_CLUSTER_ROWS = 3
