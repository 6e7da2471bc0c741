# ------------------------------------------------------------------
# macro_access.toml    Macro accesses that the power check misses
# ------------------------------------------------------------------

# Written by scripts/macro_access.py. The power check weights each
# access energy with the product of its enables' duties, while the
# enables of one port share a net, so each kind gets the access power
# that it misses, spread evenly over its instances.
#
# run     +fe_period_ns=488.28125 +test=workload +period_ns=7.1428
# window  1189923.1 to 1282986.6 ns

[power]

# 0.4059 mW in all, an even spread is not faithful: u_core.u_sample_store.g_sample[0].u_ram.u_macro misses 0.4059 mW
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 0.1015

# 4.5070 mW in all, an even spread is faithful: each of 4 misses 1.1268 mW
macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = 1.1268
