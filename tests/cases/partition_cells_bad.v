// Bad case of partition_cells.sh: a port derived at NUM_VCS = 3
  \$paramod\router_port\NUM_VCS=s32'00000000000000000000000000000011  u_port_n (
  router_switch  u_switch (
