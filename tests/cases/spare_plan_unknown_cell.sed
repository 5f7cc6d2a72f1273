s/"XNOR2xp5": 1, "INVx1"/"XNOR2xp7": 1, "INVx1"/
