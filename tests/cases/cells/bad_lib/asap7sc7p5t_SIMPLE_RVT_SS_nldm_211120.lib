library (bad) {
  cell (NAND2x1_ASAP7_75t_R) {
  }
  cell (NAND2_ASAP7_75t_R) {
  }
}
