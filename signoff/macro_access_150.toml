# ------------------------------------------------------------------
# macro_access_150.toml    Macro accesses that the power check misses
# ------------------------------------------------------------------

# Written by scripts/macro_access.py. The power check weights each
# access energy with the product of its enables' duties, while the
# enables of one port share a net, so each kind gets the access power
# that it misses, spread evenly over its instances.
#
# run     +fe_period_ns=488.28125 +test=workload +period_ns=6.6666
# window  1189920.3 to 1276779.4 ns

[power]

# 0.4349 mW in all, an even spread is not faithful: u_core.u_sample_store.g_sample[0].u_ram.u_macro misses 0.4349 mW
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 0.1088

# 4.8261 mW in all, an even spread is faithful: each of 4 misses 1.2065 mW
macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = 1.2066
