u_training.u_control.reg_rdata[0]$_DFF_P_
u_training.u_control.reg_rdata[1]$_DFF_P_
u_training.u_control.reg_rdata[2]$_DFF_P_
u_training.u_control.reg_rdata[3]$_DFF_P_
u_training.u_control.reg_rdata[4]$_DFF_P_
u_training.u_control.reg_rdata[5]$_DFF_P_
u_training.u_control.reg_rdata[6]$_DFF_P_
u_training.u_control.reg_rdata[7]$_DFF_P_
u_training.u_control.reg_rdata[8]$_DFF_P_
u_training.u_control.reg_rdata[9]$_DFF_P_
u_training.u_control.reg_rdata[10]$_DFF_P_
u_training.u_control.reg_rdata[11]$_DFF_P_
u_training.u_control.reg_rdata[12]$_DFF_P_
u_training.u_control.reg_rdata[13]$_DFF_P_
u_training.u_control.reg_rdata[14]$_DFF_P_
u_training.u_control.reg_rdata[15]$_DFF_P_
u_training.u_control.reg_rdata[16]$_DFF_P_
u_training.u_control.reg_rdata[17]$_DFF_P_
u_training.u_control.reg_rdata[18]$_DFF_P_
u_training.u_control.reg_rdata[19]$_DFF_P_
u_training.u_control.reg_rdata[20]$_DFF_P_
u_training.u_control.reg_rdata[21]$_DFF_P_
u_training.u_control.reg_rdata[22]$_DFF_P_
u_training.u_control.reg_rdata[23]$_DFF_P_
u_training.u_control.reg_rdata[24]$_DFF_P_
u_training.u_control.reg_rdata[25]$_DFF_P_
u_training.u_control.reg_rdata[26]$_DFF_P_
u_training.u_control.reg_rdata[27]$_DFF_P_
u_training.u_control.reg_rdata[28]$_DFF_P_
u_training.u_control.reg_rdata[29]$_DFF_P_
u_training.u_control.reg_rdata[30]$_DFF_P_
u_training.u_control.reg_rdata[31]$_DFF_P_
