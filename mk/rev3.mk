# revision-3 levels
