u_axi_regs.s_axi_rdata   offset 0x02C reads GROUPS_CLAMPED
u_axi_regs.read_error    a read of offset 0x02C answers OKAY instead of SLVERR
u_axi_regs.write_error   a write to offset 0x02C answers OKAY, since the decoded range now ends there
