tb/models/rgmii_phy_model.v
tb/models/usb_fifo_model.v
tb/models/sdram_model.v
tb/top/core_monitor.v
tb/top/tb_top.v
