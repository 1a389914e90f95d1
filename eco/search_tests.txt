+test=search_tables
+test=search_updates +seed=2
+test=search_statistics +seed=3
+test=search_resets
+test=search_resets +seed=2 +reg_period_ns=5.03
