"""Assisi-CIU reference model"""
