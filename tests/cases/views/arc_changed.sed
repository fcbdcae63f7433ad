s/values("20.0,30.0",/values("40.0,30.0",/
