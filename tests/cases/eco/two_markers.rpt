violation type: Short
	srcs: net:u_core/net5228 net:u_core/net12522
	bbox = (1020.5200, 2348.1200) - (1020.7200, 2348.3200) on Layer Metal5
violation type: Min_Area
	srcs: net:clock_trunk_2_net
	bbox = (1956.4800, 1803.0600) - (1956.6800, 1803.2600) on Layer Metal2
