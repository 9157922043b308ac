# Trial of a metal-only fix on release 2.0: spare_11_aoi22, 0.27 um away, takes over the AOI22 _0593_ of
# u_filter (group 1, polarization 0, position 0). The gate stays placed with its output open. No cell is placed.
disconnect spare_11_aoi22 A1
connect spare_11_aoi22 A1 _2446_
disconnect spare_11_aoi22 A2
connect spare_11_aoi22 A2 g_group[1].g_polarization[0].g_position[0].u_filter/_0045_
disconnect spare_11_aoi22 B1
connect spare_11_aoi22 B1 g_group[1].g_polarization[0].g_position[0].u_filter/_0044_
disconnect spare_11_aoi22 B2
connect spare_11_aoi22 B2 _2486_
disconnect g_group[1].g_polarization[0].g_position[0].u_filter/_0593_ Y
connect spare_11_aoi22 Y g_group[1].g_polarization[0].g_position[0].u_filter/_0087_
