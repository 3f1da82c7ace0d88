# Spare cell clusters of both levels (flow/common/spare_cells.tcl, doc/spec.rst, Spare cells).
# A cluster is one tie cell and 13 spares, 51.84 um of row, 195.96 um2, in three rows.
export SPARE_TIE_CELL = sg13g2_tielo
export SPARE_CLUSTER_CELLS = sg13g2_sdfrbpq_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 \
  sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_buf_2 sg13g2_mux2_1 sg13g2_xor2_1 \
  sg13g2_xnor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_a22oi_1
export SPARE_CLUSTER_ROWS = 3
