# Release 1.0's nets that the ECO's routing session keeps as ordinary wires from its first round on
# (eco/eco.mk, route rounds). Generated: the keep list that the check of run 021's third route
# round wrote (reports/eco_keep_4.txt of that run, by eco/check.tcl), on release 1.0's database of
# run 016 at 8 threads. A rebuild starts from it and adds what its own checks name.
_00627_
_00656_
_01661_
_01672_
_02060_
_02107_
_02283_
_02611_
_02638_
_07419_
_07786_
_07788_
_15113_
_15325_
_17248_
_17551_
_32478_
_32561_
clknet_0__46979_
clknet_2_1__leaf__89127__clone_1_net
clknet_2_3__leaf__47074_
clknet_3_7__leaf__89130__clone_2_net
net1781
net1798
net1799
net1827
net2067
net2069
net2271
net2287
net2400
net2424
net3030
net3072
net3396
net3434
net3451
net4026
net4034
net4038
net4057
net4218
net5869
net7152
u_slice_store.rd_position[3]
