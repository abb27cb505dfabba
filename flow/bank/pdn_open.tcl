foreach blockage $::pin_edge_blockages {
  odb::dbObstruction_destroy $blockage
}
