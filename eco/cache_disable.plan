# Spare mapping of the per-thread cache disable
#
# One line a spare: name group kind output pin=signal ...
# A signal is a new net of this change, an anchor that scripts/eco_changes.py
# finds in the routed top (c8_next, we, we_n, rst_act, access, is_ctrl,
# wdn12 to wdn15, dold12 to dold15), or lo, the group's own tie net.
# A flop's output is the net that its QN drives already, in its scan chain,
# and for= names the register of the patched RTL that it stands for.
# The last lines move existing input pins onto new nets.

# thread 0 and 1 disables, in sched
mux0   sched  ao22   x0      A1=we A2=wdn12 B1=we_n B2=disn0
next0  sched  nor2   ddis0   A=rst_act B=x0
load0  sched  nand2  y0      A=c8_next B=x0
dis0   sched  sdfh   disn0    D=ddis0 for=u_config_regs.cache_disable[0]
mux1   sched  aoi22  m1      A1=we A2=wdn13 B1=we_n B2=disn1
flip1  sched  inv    x1      A=m1
next1  sched  nor2   ddis1   A=rst_act B=x1
load1  sched  nand2  y1      A=c8_next B=x1
dis1   sched  sdfh   disn1    D=ddis1 for=u_config_regs.cache_disable[1]

# thread 2 disable, the read-back of bits 12 to 14 and the thread 3 flop, in config
# The reset reaches the disable flops 60 ps after the pin at FF, while their
# clock is 51 ps late against the reference, so a buffer delays it.
mux2   config aoi22  m2      A1=we A2=wdn14 B1=we_n B2=disn2
flip2  config inv    x2      A=m2
delay2 config buf    rst2    A=rst_act
next2  config nor2   ddis2   A=rst2 B=x2
load2  config nand2  y2      A=c8_next B=x2
dis2   config sdfh   disn2    D=ddis2 for=u_config_regs.cache_disable[2]
dis3   config sdfh   disn3    D=ddis3 for=u_config_regs.cache_disable[3]
read   config nand2  nac     A=access B=is_ctrl
take12 config nor2   t12     A=nac B=disn0
read12 config xor2   dnew12  A=dold12 B=t12
flip13 config inv    ndold13 A=dold13
read13 config oai22  dnew13  A1=ndold13 A2=lo B1=nac B2=disn1
# The OR of bit 14 takes each input on both pins of an AND pair instead of a
# tie-high, because sign-off counts a spare tie cell whose output was open as
# a cell added once it is connected.
read14 config ao22   dnew14  A1=dold14 A2=dold14 B1=t14 B2=t14

# thread 3 disable logic and the read-back of bits 14 and 15, in ahb
mux3   ahb    ao22   x3      A1=we A2=wdn15 B1=we_n B2=disn3
delay3 ahb    buf    rst3    A=rst_act
next3  ahb    nor2   ddis3   A=rst3 B=x3
load3  ahb    nand2  y3      A=c8_next B=x3
take14 ahb    nor2   t14     A=nac B=disn2
flip15 ahb    inv    ndold15 A=dold15
read15 ahb    oai22  dnew15  A1=ndold15 A2=lo B1=nac B2=disn3

# per-thread enables beside the partition pins
# Thread 0's next enable crosses 233 um, so it is repeated in gap01.
relay0 gap01  buf    y0far   A=y0
hold0  ch_p0  inv    den0    A=y0far
en0    ch_p0  sdfh   enn0     D=den0 for=u_config_regs.thread_cache_enable[0]
pin0   ch_p0  inv    enable0 A=enn0
hold1  fetch  inv    den1    A=y1
en1    fetch  sdfh   enn1     D=den1 for=u_config_regs.thread_cache_enable[1]
pin1   fetch  inv    enable1 A=enn1
hold2  ch_e   inv    den2    A=y2
en2    ch_e   sdfh   enn2     D=den2 for=u_config_regs.thread_cache_enable[2]
pin2   ch_e   inv    enable2 A=enn2
hold3  p3_e   inv    den3    A=y3
en3    p3_e   sdfh   enn3     D=den3 for=u_config_regs.thread_cache_enable[3]
pin3   p3_e   inv    enable3 A=enn3

# existing pins onto the new nets
move   u_thread0 cfg_cache_enable enable0
move   u_thread1 cfg_cache_enable enable1
move   u_thread2 cfg_cache_enable enable2
move   u_thread3 cfg_cache_enable enable3
move   u_config_regs.access_read_data[12]$_DFFE_PP_ D dnew12
move   u_config_regs.access_read_data[13]$_DFFE_PP_ D dnew13
move   u_config_regs.access_read_data[14]$_DFFE_PP_ D dnew14
move   u_config_regs.access_read_data[15]$_DFFE_PP_ D dnew15
