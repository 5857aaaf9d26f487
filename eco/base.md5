5ea01be5afaecad0567d2cc767f966b4
