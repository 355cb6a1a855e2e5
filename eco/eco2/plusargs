+test=pri_resolved
+test=pri_refill
