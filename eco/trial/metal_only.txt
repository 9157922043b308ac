# Trial of a metal-only fix on release 1.1: spare_25_buf, 11 um away, is wired ahead of the scan input
# of rx_data_port[17], the worst scan link that the hold list left (13.0 ps at FF). No cell is placed.
disconnect spare_25_buf A
connect spare_25_buf A g_group[1].g_polarization[1].g_position[0].u_rotator/_0053_
disconnect rx_data_port[17]$_DFF_P_ SI
net eco_trial_net
connect spare_25_buf Y eco_trial_net
connect rx_data_port[17]$_DFF_P_ SI eco_trial_net
